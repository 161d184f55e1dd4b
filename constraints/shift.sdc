# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# SHIFT CLOCK
# The tester clocks the whole block from the core clock pin. The divider
# gates and the ring clock mux pass it to every register in test mode, so
# there are no divided or ring clocks here.
create_clock -name clk_shift -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 10 [get_clocks clk_shift]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode: the divider gates pass every edge, the ring clock mux selects
# the core clock and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the ring clock pin low in test mode, since the ring clock
# mux takes the core clock then. Without this the pin would meet the shift
# clock at the mux and give it a clock gating check.
set_case_analysis 0 [get_ports clk_ring]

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

# PORTS
# The tester drives and samples every port on the shift clock and takes a
# fifth of the period on each side.
set outside [at_mean_arrival clk_shift]
set tester_inputs [get_ports -filter "direction == input" {noc_* pa_* pb_* ring_* div_rst_n rst_* scan_in*}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
