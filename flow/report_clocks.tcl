source flow/clock_arrivals.tcl

# DOMAINS
array unset members
foreach name [array names domain] {
    lappend members($domain($name)) $arrival($name)
}

set faults 0
set lines {}
lappend lines "clock trees at $corner, ps from the clock pin, registers only"
lappend lines [format "%-9s %9s %9s %9s %7s %15s %10s  %s" \
    clock registers earliest latest skew "insertion limit" "skew limit" result]
foreach clock {clk_core clk_a clk_b clk_ring} {
    if {![info exists members($clock)]} {
        lappend lines [format "%-9s no registers  FAIL" $clock]
        incr faults
        continue
    }
    set earliest [tcl::mathfunc::min {*}$members($clock)]
    set latest [tcl::mathfunc::max {*}$members($clock)]
    set skew [expr {$latest - $earliest}]
    set result pass
    if {$skew > $skew_limit} {
        set result FAIL
    }

    # The ring clock has no insertion limit, since it is asynchronous to
    # the others and enters at its own pin.
    set limit "-"
    if {[info exists insertion_limit($clock)]} {
        set limit [format %.0f $insertion_limit($clock)]
        if {$latest > $insertion_limit($clock)} {
            set result FAIL
        }
    }
    if {$result eq "FAIL"} {
        incr faults
    }
    lappend lines [format "%-9s %9d %9.1f %9.1f %7.1f %15s %10.0f  %s" \
        $clock [llength $members($clock)] $earliest $latest $skew $limit $skew_limit $result]
}

# MACROS
# SRAM clock pins are shown for reference. They are clocked ahead of the
# registers on purpose and are not held to the register skew.
if {[llength $macros] > 0} {
    set arrivals [lmap macro $macros {lindex $macro 2}]
    lappend lines [format "%-9s %9d %9.1f %9.1f  (SRAM clock pins, not judged)" macros \
        [llength $macros] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {[llength $unclocked] > 0} {
    lappend lines "[llength $unclocked] registers have no rising clock edge, first [lindex $unclocked 0]"
    incr faults
}
lappend lines [expr {$faults == 0 ? "clock trees pass" : "clock trees FAIL: $faults findings"}]

set file [open $report_dir/clocks_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$faults > 0} {
    error "clock trees at $corner: $faults findings, see $report_dir/clocks_$corner.txt"
}
