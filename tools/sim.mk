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
