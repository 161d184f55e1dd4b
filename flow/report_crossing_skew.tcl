source flow/clock_arrivals.tcl

# SRAMS
# The SRAMs are registers here too, with the arrival at their clock pin,
# which is placed ahead of the flops on purpose.
array unset macro_clock_pin
foreach macro $macros {
    lassign $macro name clock insertion clock_pin
    set domain($name) $clock
    set arrival($name) $insertion
    set macro_clock_pin($name) $clock_pin
}

# SOURCE DOMAINS
# source_domains(net id) holds the clocks of the registers whose outputs
# reach the net through logic. Ports and clock gates start nothing.
array unset source_domains

proc register_name {inst} {
    global domain
    set name [$inst getName]
    return [expr {[info exists domain($name)] ? $name : ""}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_domains {net} {
    global source_domains domain
    set id [$net getId]
    if {[info exists source_domains($id)]} {
        return $source_domains($id)
    }
    set source_domains($id) {}
    set driver [net_driver $net]
    if {$driver eq ""} {
        return {}
    }
    set master [$driver getMaster]
    set name [register_name $driver]
    if {$name ne ""} {
        set found [list $domain($name)]
    } elseif {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        set found {}
    } else {
        set found {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend found {*}[net_domains [$iterm getNet]]
            }
        }
        set found [lsort -unique $found]
    }
    set source_domains($id) $found
    return $found
}

# Registers of one clock that reach a net, walking only through nets that
# that clock reaches.
proc launch_registers {net clock visited_name} {
    upvar 1 $visited_name visited
    set id [$net getId]
    if {[info exists visited($id)] || $clock ni [net_domains $net]} {
        return {}
    }
    set visited($id) 1
    set driver [net_driver $net]
    set name [register_name $driver]
    if {$name ne ""} {
        return [list $name]
    }
    set found {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[launch_registers [$iterm getNet] $clock visited]
        }
    }
    return $found
}

# PAIRS
# Every register of clk_core, clk_a or clk_b whose data input is reached
# from a register of another of the three is a capture register. A flop's
# data input is D. Scan inputs are left out, since every chain stays within
# one clock. An SRAM's are all its inputs but the clock.
set block [ord::get_db_block]
set pairs {}
foreach name [array names domain] {
    set capture_clock $domain($name)
    if {$capture_clock ni $related_clocks} {
        continue
    }
    set inst [$block findInst $name]
    if {[info exists macro_clock_pin($name)]} {
        set data_nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getName] ne $macro_clock_pin($name)} {
                lappend data_nets [$iterm getNet]
            }
        }
    } else {
        set data_nets [lsearch -all -inline -not -exact [list [[$inst findITerm D] getNet]] NULL]
    }

    set launches {}
    foreach data_net $data_nets {
        foreach launch_clock [net_domains $data_net] {
            if {$launch_clock eq $capture_clock || $launch_clock ni $related_clocks} {
                continue
            }
            array unset visited
            lappend launches {*}[launch_registers $data_net $launch_clock visited]
        }
    }
    foreach launch [lsort -unique $launches] {
        lappend pairs [list $launch $name [expr {$arrival($name) - $arrival($launch)}]]
    }
}

# CROSS-CHECK
# STA must find no crossing end that the search above missed. Paths from
# ports are left out, because the asynchronous resets carry clk_core input
# delays.
set captured {}
foreach pair $pairs {
    dict set captured [lindex $pair 1] 1
}
set missed {}
set sta_ends {}
foreach {from to} {clk_core clk_a clk_a clk_core clk_core clk_b clk_b clk_core clk_a clk_b clk_b clk_a} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[sta::Pin_is_top_level_port $pin] || [sta::Pin_is_top_level_port [$path_end startpoint]]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set sta_ends [get_full_name $pin] 1
        if {[info exists domain([$inst getName])] && ![dict exists $captured [$inst getName]]} {
            lappend missed "[$inst getName] ($from to $to)"
        }
    }
}

# REPORT
set pairs [lsort -real -decreasing -index 2 [lmap pair $pairs {
    lreplace $pair 2 2 [expr {abs([lindex $pair 2])}] [lindex $pair 2]
}]]
set failing 0
set worst 0.0
set lines {}
lappend lines "crossing skew at $corner, ps: capture arrival minus launch arrival, limit $crossing_skew_limit"
lappend lines [format "%-8s %-8s %9s %9s %8s  %-6s %s" launch capture "at launch" "at capture" skew result "launch register -> capture register"]
foreach pair $pairs {
    lassign $pair launch capture magnitude skew
    set result pass
    if {$magnitude > $crossing_skew_limit} {
        set result FAIL
        incr failing
    }
    set worst [expr {max($worst, $magnitude)}]
    lappend lines [format "%-8s %-8s %9.1f %9.1f %8.1f  %-6s %s -> %s" \
        $domain($launch) $domain($capture) $arrival($launch) $arrival($capture) $skew $result $launch $capture]
}

set summary {}
foreach {from to} {clk_core clk_a clk_a clk_core clk_core clk_b clk_b clk_core clk_a clk_b clk_b clk_a} {
    set count 0
    set over 0
    set largest 0.0
    foreach pair $pairs {
        lassign $pair launch capture magnitude
        if {$domain($launch) eq $from && $domain($capture) eq $to} {
            incr count
            incr over [expr {$magnitude > $crossing_skew_limit}]
            set largest [expr {max($largest, $magnitude)}]
        }
    }
    if {$count > 0} {
        lappend summary [format "%-8s to %-8s %7d pairs, %6d over the limit, largest skew %6.1f ps" \
            $from $to $count $over $largest]
    }
}
set missed [lsort -unique $missed]
lappend summary "[dict size $sta_ends] crossing ends timed by STA, [llength $missed] of them missed by the pair search"
set sram_pairs 0
foreach pair $pairs {
    lassign $pair launch capture
    if {[info exists macro_clock_pin($launch)] || [info exists macro_clock_pin($capture)]} {
        incr sram_pairs
    }
}
lappend summary "$sram_pairs of the pairs have an SRAM at one end"
foreach entry [lrange $missed 0 9] {
    lappend summary "STA times a crossing into $entry that the pair search missed"
}
set faults [expr {$failing + [llength $missed]}]
if {[llength $pairs] == 0} {
    lappend summary "no crossing register pairs found"
    incr faults
}
lappend summary [format "%d pairs, %d over %.0f ps, worst %.1f ps: %s" [llength $pairs] $failing \
    $crossing_skew_limit $worst [expr {$faults == 0 ? "crossing skew passes" : "crossing skew FAILS"}]]

set file [open $report_dir/crossing_skew_$corner.txt w]
puts $file [join [concat $summary {{}} $lines] \n]
close $file
puts [join $summary \n]
if {$faults > 0} {
    error "crossing skew at $corner: $faults findings, see $report_dir/crossing_skew_$corner.txt"
}
