# ECO EDITS: SLEW
# Sourced by flow/eco.tcl in the last round, at SS in shift mode, where
# scan_en switches and every net but the case-analysis ones has a slew.
# The hold rounds come after the slew repair of eco_timing.tcl, and in run
# final-416-freeze-12 the shift round at FF made the BUFx16f that carries a
# scan input across the block (load_slew15446, ahead of
# u_tracker.next[1910]/SI) an HB1xp67 delay cell: 402 ps against 320 ps at
# SS in the sign-off's electrical check. Hold is not repaired here: the few drivers
# that this round sizes up or buffers lose little delay.
repair_design -slew_margin 10

# test_mode is a constant in both modes, so no repair sees a slew on its
# tree, but the sign-off's electrical check does: in run nf-2 a BUFx3 on it
# drove 13 pins, a BUFx24 among them, at 356 ps against 320 ps at SS.
# The buffers and inverters of the tree are sized up to x8 and x6, and the
# tree is repaired with the case analysis lifted for this step alone.
set block [ord::get_db_block]
set queue [list [[$block findBTerm test_mode] getNet]]
set sized {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $sized [$inst getName]]} continue
        if {![regexp {^(BUF|INV)x(p?)([0-9]+)[a-z]*_ASAP7_75t_(SL|L|R)$} $master -> kind narrow size vt]} continue
        dict set sized [$inst getName] $master
        set least [expr {$kind eq "BUF" ? 8 : 6}]
        if {$narrow ne "" || $size < $least} {
            $inst swapMaster [[ord::get_db] findMaster ${kind}x${least}_ASAP7_75t_$vt]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "ECO test_mode tree: [dict size $sized] buffers and inverters"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 1 [get_ports test_mode]
