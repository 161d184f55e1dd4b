# ECO EDITS: TIMING
# Sourced by flow/eco.tcl in a session of one corner and one mode. Setup is
# repaired at the slow corner in functional mode; hold only at the ends
# that miss, with a small margin, since the wires are extracted now.
#
# Slew is repaired first at the slow corner in both modes. The hold rounds
# at global route come after the last repair_design there, and in run
# final-416-freeze-8 the shift round at SS made the input buffers of
# scan_in[0] and scan_in[7] HB1xp67 delay cells, each driving a long wire:
# 357 ps against 320 ps at SS. The margin covers the difference between
# this extraction and the sign-off's.
if {$corner eq "SS"} {
    repair_design -slew_margin 10
}
if {$mode eq "func" && $corner eq "SS"} {
    repair_timing -setup -setup_margin 3
}
# In run final-416-freeze-11, 12 paths from port B's inputs into the W
# skid missed hold in shift mode at FF by up to 2.7 ps at sign-off, where
# the flow read no shift path below +5.1 ps. The tester's inputs are timed
# from the register at the mean clock arrival, which each tool finds in
# its own timing. For the repair alone the inputs arrive 12 ps earlier than
# the shift constraints say.
if {$mode eq "shift"} {
    set_input_delay {*}[at_mean_arrival clk_shift] -min -12 \
        [get_ports -filter "direction == input" {noc_* pa_* pb_* ring_* div_rst_n rst_* scan_in*}]
}
repair_timing -hold -hold_missed_only -hold_margin 3 -max_buffer_percent 2
