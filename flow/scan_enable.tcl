# SCAN ENABLE REPAIR
# The functional constraints hold scan_en at 0, so the timer gives its tree
# (the scan flops' SE pins and the clock gates' test enables) no slew, and a
# plain repair_design leaves it alone. The placement stage repairs it once
# with the case analysis lifted (flow/place.tcl); the tree and global route
# stages do so again through this procedure. Repaired at placement only, 21
# clock gate test enables came to 360 ps against 320 ps at SS after routing
# (run final-416-freeze-7), since the tree stage swaps and moves the gates.
proc repair_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20
    set_case_analysis 0 [get_ports scan_en]
}
