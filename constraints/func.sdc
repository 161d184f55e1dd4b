# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk_core -period 952 [get_ports clk_core]
set_clock_uncertainty -setup 28.6 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DIVIDED CLOCKS
# The divider gates pass every second and every fourth core pulse, so every
# rising edge of clk_a and clk_b is also a rising edge of clk_core and all
# paths among the three are timed at the edges that STA finds.
create_generated_clock -name clk_a -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clocks.u_gate_a.u_icg/GCLK]
# The second divider gate, enabled every fourth core cycle.
create_generated_clock -name clk_b -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clocks.u_gate_b.u_icg/GCLK]
set_clock_uncertainty -setup 57.2 [get_clocks clk_a]
set_clock_uncertainty -hold 10 [get_clocks clk_a]
set_clock_uncertainty -setup 114.3 [get_clocks clk_b]
set_clock_uncertainty -hold 10 [get_clocks clk_b]

# RING CLOCK
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 600 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# The ring clock has no phase relation to the core clock. Its paths are kept
# (-allow_paths) so that the delay bounds on the ring crossings below apply.
set_clock_groups -asynchronous -allow_paths -name ring_async \
    -group [get_clocks clk_ring] \
    -group [get_clocks {clk_core clk_a clk_b}]

# Clocks are ideal until the tree is built. Port delays count from the mean
# register arrival, which is the clock edge itself while ideal, so no
# latency is estimated here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off and the divider gates and the reset
# bypass follow their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# NOC INTERFACE (EAST)
set outside [at_mean_arrival clk_core]
set noc_inputs [get_ports -filter "direction == input" noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$outside -max 430 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 430 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# DIVIDER RESET AND SCAN PORTS (SOUTH-WEST)
set_input_delay {*}$outside -max 430 [get_ports -filter "direction == input" {div_rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {div_rst_n scan_in*}]
set_output_delay {*}$outside -max 430 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The last flop of each scan chain drives scan_out in every mode, but the
# SoC's test controller samples the pin only while scan_en is high, which is
# shift mode, where these paths are timed.
set_false_path -to [get_ports scan_out*]
# scan_in feeds only the scan inputs of the chains' first flops, which take
# their functional input while scan_en is low. The pins are bounded at one
# shift period, since chain 15 starts in the ring domain and the path would
# otherwise be timed on the core clock's budget.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# PORT A (NORTH)
set outside [at_mean_arrival clk_a]
set port_a_inputs [get_ports -filter "direction == input" pa_*]
set port_a_outputs [get_ports -filter "direction == output" pa_*]
set_input_delay {*}$outside -max 760 $port_a_inputs
set_input_delay {*}$outside -min 0 $port_a_inputs
set_output_delay {*}$outside -max 760 $port_a_outputs
set_output_delay {*}$outside -min 0 $port_a_outputs

# PORT B (WEST)
set outside [at_mean_arrival clk_b]
set port_b_inputs [get_ports -filter "direction == input" pb_*]
set port_b_outputs [get_ports -filter "direction == output" pb_*]
set_input_delay {*}$outside -max 1900 $port_b_inputs
set_input_delay {*}$outside -min 0 $port_b_inputs
set_output_delay {*}$outside -max 1900 $port_b_outputs
set_output_delay {*}$outside -min 0 $port_b_outputs

# REGISTER RING (WEST)
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$outside -max 10000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 10000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
# The chains are numbered by domain name, so the ring domain's single chain
# is the last, and its last flop, clocked by clk_ring in this mode, drives
# scan_out[15]. The pin is timed on clk_ring like the ring's other outputs
# (and is a false path with the other scan outputs above).
set_output_delay {*}$outside -max 430 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
# The four resets are asserted and released with no relation to any clock,
# and each first enters a two-stage synchronizer. The input delay only marks
# the pins as driven from outside. The bound replaces its setup check and
# keeps the wire from the pin to the first stage within one core period, and
# hold has no meaning on a path that a synchronizer resolves.
set async_resets [get_ports {rst_core_n rst_a_n rst_b_n rst_ring_n}]
set_input_delay -clock clk_core 0 $async_resets
set_max_delay 952 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# RING CROSSINGS
# Requests and acknowledges between the ring and the core pass two-stage
# synchronizers, and the data beside them is held stable by the handshake,
# also through a core or ring reset. A core reset keeps a raised acknowledge
# and the read data until the ring node's request falls.
# Bounding each crossing to one core period keeps the data settled before
# the synchronized request or acknowledge can see it, and hold is not
# checked across the asynchronous boundary.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ring_node_id is a strap, tied at the top and static while the block runs.
# The core reads it straight (the node field of every request header and the
# ID register), so its bound there is the ring input budget plus one core
# period, and hold is not checked.
set node_id [get_ports ring_node_id*]
set_max_delay 10952 -ignore_clock_latency -from $node_id -to [get_clocks clk_core]
set_false_path -hold -from $node_id -to [get_clocks clk_core]
