source flow/setup.tcl

# BAD INPUT
# One scan flop takes its clock from another flop's output, as a ripple
# divider would. No clock tree owns it, so the stitch must stop.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        if {[llength $scan_flops] == 2} break
    }
}
lassign $scan_flops divider victim
set clock_pin [$victim findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$divider findITerm QN] getNet]
puts "BAD INPUT [$victim getName] clocked by [$divider getName]"

source flow/scan_stitch.tcl
