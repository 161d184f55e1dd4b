kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9524
uncertainty_ns = [0.010, 0.0285]

[[timing.clock]]
name = "clk_a"
modes = ["func"]
period_ns = 1.9048
uncertainty_ns = [0.010, 0.0571]

[[timing.clock]]
name = "clk_b"
modes = ["func"]
period_ns = 3.8096
uncertainty_ns = [0.010, 0.1142]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.6]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pb_*"
modes = ["func"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "div_rst_n"
modes = ["func"]
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_read_rate_a_pct"
min = 99.0

[[goal]]
figure = "bench_read_rate_b_pct"
min = 99.0

# Outline at RTL freeze: 62% utilization of the routed area of the frozen
# RTL (36,044 um2 of cells, taps and macros) gives a core of about
# 58,140 um2, 264 x 220 um at 1.2:1, and with the 1.08 um core margin a
# die of about 59,170 um2.
[[goal]]
figure = "die_area_um2"
max = 59300.0

# Full rate on single-beat reads at a fixed 500-cycle round trip, as the
# requirements ask: every port cycle of the steady state carries a beat.
[[goal]]
figure = "bench_read_rate_a_rt500_pct"
min = 100.0

[[goal]]
figure = "bench_read_rate_b_rt500_pct"
min = 100.0
