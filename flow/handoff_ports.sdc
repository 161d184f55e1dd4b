# Times in ps, capacitances in fF.

# CLOCKS
# The block's model has pins for the clock ports only, and times the ports
# of port A and port B against clk_core's pin. Here every port but the
# ring's is timed on clk_core, in the model and in the flat layout alike,
# so that both take the same edges and their slacks differ by the arcs
# alone.
create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks clk_ring]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# As in the functional constraints. The model's setup and hold checks hold
# the derates already, and its clock-to-output arcs take them here, as
# they will in the chip's timing.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Outside delays of zero, so that a port's setup slack is the period less
# its arc and its hold slack the arc itself.
set ring_inputs [get_ports -filter "direction == input" {ring_* rst_ring_n}]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set core_inputs [get_ports -filter "direction == input" {noc_* pa_* pb_* div_rst_n rst_core_n rst_a_n rst_b_n scan_in*}]
set core_outputs [get_ports -filter "direction == output" {noc_* pa_* pb_* scan_out*}]
set_input_delay 0 -clock clk_core $core_inputs
set_output_delay 0 -clock clk_core $core_outputs
set_input_delay 0 -clock clk_ring $ring_inputs
set_output_delay 0 -clock clk_ring $ring_outputs

# EXCEPTIONS
# The port exceptions of the functional constraints: the reset pins, the
# scan inputs and the strap have no hold check, and the scan outputs are
# timed in shift mode only.
set_false_path -hold -from [get_ports {rst_core_n rst_a_n rst_b_n rst_ring_n scan_in* ring_node_id*}]
set_false_path -to [get_ports scan_out*]
