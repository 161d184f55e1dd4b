# Simulator command lines of the testbench regressions. The scripts fill in
# {top}, {files}, {incdirs}, {defines} and {build}, and never name a tool.

BENCH_SIMULATOR = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module {top} {incdirs} {defines} -f {files} --Mdir {build}
RESET_SIMULATOR = poppy sim -f {files} --top {top} --seed 1

# TESTBENCH AT THE ENDS OF THE SIZE RANGE
bench-sizes:
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' python3 scripts/bench_sizes.py

# FOUR-STATE RESET CHECK
reset-check:
	RESET_SIMULATOR='$(RESET_SIMULATOR)' python3 scripts/reset_check.py

# The check must reject a top whose request valid has no reset.
reset-check-selftest:
	RESET_SIMULATOR='$(RESET_SIMULATOR)' python3 scripts/reset_check.py \
	    --expect-fail --rtl tests/cases/reset_check_unreset_top.sv

.PHONY: bench-sizes reset-check reset-check-selftest

# TESTBENCH FROM RANDOM POWER-UP STATES
# Every register without a reset starts at a random value, drawn again for
# each start from its seed.
BENCH_START_SIMULATOR = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-initial unique --x-assign unique --top-module {top} {incdirs} -f {files} --Mdir {build}
BENCH_START_ARGS = +verilator+rand+reset+2 +verilator+seed+{seed}
BENCH_START_MORE = --more exhaust 64 --more reset_ports 64

bench-starts:
	BENCH_START_SIMULATOR='$(BENCH_START_SIMULATOR)' BENCH_START_ARGS='$(BENCH_START_ARGS)' \
	    python3 scripts/bench_starts.py $(BENCH_START_MORE)

# The test must reject the port unit whose B take flag, without a reset,
# counted at the first port edge after power-up.
bench-starts-selftest:
	BENCH_START_SIMULATOR='$(BENCH_START_SIMULATOR)' BENCH_START_ARGS='$(BENCH_START_ARGS)' \
	    python3 scripts/bench_starts.py $(BENCH_START_MORE) --build build/tb/starts_untaken --expect-fail \
	    --replace rtl/niu_port_unit.sv tests/cases/bench_starts_untaken/niu_port_unit.sv

.PHONY: bench-starts bench-starts-selftest

# MUTANT KILLS
# The C++ is compiled without optimisation, which builds in a tenth of the
# time.
MUTANT_SIMULATOR = poppy verilate --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
    --top-module {top} {incdirs} -f {files} --Mdir {build}
MUTANT_ARGS = +verilator+seed+1 +verilator+rand+reset+1

mutant-kills:
	MUTANT_SIMULATOR="$(MUTANT_SIMULATOR)" MUTANT_ARGS='$(MUTANT_ARGS)' python3 scripts/mutant_kills.py

.PHONY: mutant-kills

# NOC MODEL SELF-TEST
NOC_MODEL_SIMULATOR = poppy sim --threads 1 -f {files} --top {top} +case={case}

noc-model-selftest:
	NOC_MODEL_SIMULATOR='$(NOC_MODEL_SIMULATOR)' python3 scripts/noc_model_selftest.py

.PHONY: noc-model-selftest

# TESTBENCH IN FOUR STATES
# Every bench run of design.json and the project's own lookup_turns run,
# four at a time, one thread each, builds included.
FOURSTATE_SIMULATOR = poppy sim --threads 1 --build-threads 1 -f {files} {incdirs} --top {top} --seed 1 --timescale {timescale}

bench-fourstate:
	FOURSTATE_SIMULATOR='$(FOURSTATE_SIMULATOR)' python3 scripts/bench_fourstate.py

.PHONY: bench-fourstate

# CHUNK ALLOCATOR BENCH
# Random grants and frees on one allocator of 128 and of 512 chunks, with
# its self-test on a copy that reads the grant register's first chunk free.
CHUNK_ALLOC_SIMULATOR = poppy sim --threads 1 +define+CHUNK_COUNT={chunks} {files} --top chunk_alloc_tb +seed={seed}

chunk-alloc:
	CHUNK_ALLOC_SIMULATOR='$(CHUNK_ALLOC_SIMULATOR)' python3 scripts/chunk_alloc.py

chunk-alloc-selftest:
	CHUNK_ALLOC_SIMULATOR='$(CHUNK_ALLOC_SIMULATOR)' python3 scripts/chunk_alloc.py \
	    --build build/tb/chunk_alloc_selftest --patch tests/cases/chunk_alloc_grant_first.patch

.PHONY: chunk-alloc chunk-alloc-selftest
