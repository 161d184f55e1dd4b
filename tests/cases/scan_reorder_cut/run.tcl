source flow/setup.tcl

# BAD INPUT
# The scan input of one flop in the middle of chain 3 is left open, so the
# reorder must stop at the break.
set block [ord::get_db_block]
set order [open $::env(SCAN_ORDER)]
set victim ""
while {[gets $order line] >= 0} {
    lassign $line chain position name
    if {$chain == 3 && $position == 100} {
        set victim [$block findInst $name]
    }
}
close $order
if {$victim eq "" || $victim eq "NULL"} {
    error "BAD INPUT: no flop at chain 3, position 100"
}
[$victim findITerm SI] disconnect
puts "BAD INPUT [$victim getName] has no scan input"

source flow/scan_reorder.tcl
