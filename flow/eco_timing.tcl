# ECO EDITS: TIMING
# Sourced by flow/eco.tcl in a session of one corner and one mode. Setup is
# repaired at the slow corner in functional mode; hold only at the ends
# that miss, with a small margin, since the wires are extracted now.
if {$mode eq "func" && $corner eq "SS"} {
    repair_timing -setup -setup_margin 3
}
repair_timing -hold -hold_missed_only -hold_margin 3 -max_buffer_percent 2
