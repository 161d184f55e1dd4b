# READ RATES
# The workload run on seeds 1 to 12 and the fixed 500-cycle run on seeds 1
# to 8, with the read-rate probe bound into the RTL. READ_RATE_RTL names
# another RTL folder, such as a copy of an earlier commit's, to measure it
# with the same testbench.
READ_RATE_RTL   ?= rtl
READ_RATE_BUILD ?= build/tb/rates

read-rates:
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' python3 scripts/read_rates.py --rtl $(READ_RATE_RTL) --build $(READ_RATE_BUILD)

.PHONY: read-rates
