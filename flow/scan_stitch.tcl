set block [ord::get_db_block]
set chain_count 16

# PORTS
proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: port $name is missing"
    }
    return $bterm
}

# The flow sources its scripts inside a proc, so what the procs below share
# is kept in the global namespace.
set ::scan_enable [[scan_port scan_en] getNet]
if {$::scan_enable eq "NULL"} {
    error "scan stitch: port scan_en drives no net"
}

# CLOCK DOMAINS
# A flop belongs to the tree whose root its clock pin reaches through
# buffers, inverters, clock gates and the ring clock mux. The divider gates
# are the roots of clk_a and clk_b. Behind the ring mux both clk_ring and
# clk_core arrive, and the flop belongs to the ring tree.
set ::divider_gates {
    u_clocks.u_gate_a.u_icg clk_a
    u_clocks.u_gate_b.u_icg clk_b
}
set ::clock_ports {clk_core clk_ring}

proc net_clock {net depth} {
    global net_clocks divider_gates clock_ports
    set id [$net getId]
    if {[info exists net_clocks($id)]} {
        return $net_clocks($id)
    }
    if {$depth > 64} {
        error "scan stitch: clock net [$net getName] is more than 64 cells from a root"
    }

    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $divider_gates [$inst getName]]} {
            lappend found [dict get $divider_gates [$inst getName]]
        } elseif {[string match ICG* $master]} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net ne "NULL"} {
                lappend found [net_clock $clock_net [expr {$depth + 1}]]
            }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend found "register [$inst getName]"
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found [net_clock [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }

    set found [lsort -unique [lsearch -all -inline -not -exact $found ""]]
    if {[llength $found] > 1 && "clk_ring" in $found} {
        set found clk_ring
    }
    if {[llength $found] > 1} {
        set found [list "mixed [join $found {, }]"]
    }
    set net_clocks($id) [lindex $found 0]
    return $net_clocks($id)
}

# SCAN ENABLE
# Once the ports are buffered, scan_en reaches the flops through buffers and
# pairs of inverters, which count as the port.
proc enable_polarity {net} {
    global scan_enable enable_nets
    set id [$net getId]
    if {![info exists enable_nets($id)]} {
        set enable_nets($id) [expr {$net eq $scan_enable ? "true" : "none"}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV)} $master]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set polarity [expr {$input eq "NULL" ? "none" : [enable_polarity $input]}]
            if {[string match INV* $master] && $polarity ne "none"} {
                set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
            }
            set enable_nets($id) $polarity
        }
    }
    return $enable_nets($id)
}

# SCAN FLOPS
array unset ::net_clocks
array unset ::enable_nets
set flops {}
set faults {}
set se_joined 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend faults "[$inst getName] is a $master, not a scan flop"
        continue
    }
    if {![string match SDF* $master]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [net_clock $clock_net 0]}]
    if {$clock ni {clk_core clk_a clk_b clk_ring}} {
        lappend faults "[$inst getName] has its clock from [expr {$clock eq {} ? {no root} : $clock}]"
        continue
    }
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL" || [enable_polarity [$se getNet]] ne "true"} {
        $se disconnect
        $se connect $::scan_enable
        incr se_joined
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $x $y]
}
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "SCAN fault: $fault"
    }
    error "scan stitch: [llength $faults] flops can't be stitched"
}
if {[llength $flops] < $chain_count} {
    error "scan stitch: only [llength $flops] scan flops"
}

# CHAINS PER DOMAIN
# Chains are shared out in proportion to the flop count, at least one a
# domain, by largest remainder.
set domains {}
foreach flop $flops {
    dict lappend domains [lindex $flop 1] $flop
}
set shares {}
set given 0
dict for {domain members} $domains {
    set exact [expr {double($chain_count) * [llength $members] / [llength $flops]}]
    set whole [expr {max(1, int($exact))}]
    dict set shares $domain [list $whole [expr {$exact - $whole}]]
    incr given $whole
}
while {$given != $chain_count} {
    set pick ""
    dict for {domain share} $shares {
        lassign $share whole rest
        if {$given > $chain_count && $whole == 1} continue
        if {$pick eq "" || ($given < $chain_count ? $rest > $best : $rest < $best)} {
            set pick $domain
            set best $rest
        }
    }
    lassign [dict get $shares $pick] whole rest
    if {$given < $chain_count} {
        dict set shares $pick [list [incr whole] [expr {$rest - 1}]]
        incr given
    } else {
        dict set shares $pick [list [incr whole -1] [expr {$rest + 1}]]
        incr given -1
    }
}

# ORDER BY PLACEMENT
# A domain is cut into as many columns of equal flop count as it has chains.
# Each chain climbs the west half of its column in a serpentine and comes
# back down the east half, so both ends lie at the south edge, near the
# scan ports. The serpentine runs over bands of rows. A band height of
# sqrt(3 * width * height / flops) gives the shortest such path over flops
# spread evenly.
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc serpentine {flops upward} {
    global row_height
    if {[llength $flops] == 0} {
        return {}
    }
    set xs [lmap flop $flops {lindex $flop 2}]
    set ys [lmap flop $flops {lindex $flop 3}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set rows_per_band [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row_height))}]
    set band_height [expr {$rows_per_band * $row_height}]

    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 3] / $band_height}] $flop
    }
    set order {}
    set flip 0
    foreach band [lsort -integer -increasing [dict keys $bands]] {
        set direction [expr {$flip ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 [dict get $bands $band]]
        set flip [expr {!$flip}]
    }
    return [expr {$upward ? $order : [lreverse $order]}]
}

proc split_even {items parts} {
    set groups {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

set chains {}
foreach domain [lsort [dict keys $domains]] {
    set members [lsort -integer -index 2 [dict get $domains $domain]]
    set parts [lindex [dict get $shares $domain] 0]
    foreach column [split_even $members $parts] {
        lassign [split_even $column 2] west east
        set order [concat [serpentine $west 1] [serpentine $east 0]]
        lappend chains [list $domain [lmap flop $order {lindex $flop 0}]]
    }
}

# SYNCHRONIZER ENDS
# Synchronizer first stages are named stage1 in niu_sync and niu_reset_sync.
# A chain that ends on one has that flop drive scan_out as well as the
# second stage, which the crossing check rejects. The last flop that is no
# first stage takes the end place.
set first_stage {(^|\.)u_\w*sync\w*\.stage1(\\?\[\d+\\?\])?(\$|$)}
set chains [lmap chain $chains {
    lassign $chain domain order
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![regexp $first_stage [[lindex $order $position] getName]]} break
    }
    if {$position < 0} {
        error "scan stitch: a $domain chain holds only synchronizer first stages"
    }
    if {$position != $last} {
        set end [lindex $order $last]
        lset order $last [lindex $order $position]
        lset order $position $end
    }
    list $domain $order
}]

# STITCH
# QN drives the next scan input, so every flop inverts the shifted data.
proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $qn connect $net
    }
    return $net
}

proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

set index 0
foreach chain $chains {
    lassign $chain domain order

    set scan_in [scan_port "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst]
    }

    # scan_out is tied low until now: the tie and its buffer go.
    set scan_out [scan_port "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL"} {
        remove_dead_driver $tie_net
    }
    incr index
}

# CHECK
# Each chain is walked back from its output along the new connections.
set seen {}
set lengths {}
set index 0
foreach chain $chains {
    lassign $chain domain order
    set net [[scan_port "scan_out\[$index\]"] getNet]
    set walked {}
    while {1} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
            error "scan stitch: chain $index breaks at net [$net getName]"
        }
        lappend walked $driver
        set net [[$driver findITerm SI] getNet]
        if {$net eq "NULL" || [llength $walked] > [llength $order]} {
            error "scan stitch: chain $index does not reach scan_in\[$index\]"
        }
    }
    if {[lreverse $walked] ne $order} {
        error "scan stitch: chain $index is not in the planned order"
    }
    lappend seen {*}$walked
    lappend lengths [llength $walked]
    incr index
}
if {[llength [lsort -unique $seen]] != [llength $flops]} {
    error "scan stitch: [llength $flops] scan flops, [llength [lsort -unique $seen]] in chains"
}

# REPORT
# The order file lists every flop by chain and position from scan_in, for
# the shift simulation and for diagnosis.
set build $::env(BUILD_DIR)
set report [open $build/scan_chains.txt w]
set listing [open $build/scan_chains.order w]
set dbu [$block getDbUnitsPerMicron]
puts $report [format "%-6s %-9s %7s %9s  %-s" chain domain length wire_um "first flop / last flop"]
set index 0
foreach chain $chains {
    lassign $chain domain order

    # Wire is the sum of the Manhattan steps between flops, ports left out.
    set wire 0
    lassign [[lindex $order 0] getLocation] x y
    foreach inst [lrange $order 1 end] {
        lassign [$inst getLocation] next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }

    set first [[lindex $order 0] getName]
    set last [[lindex $order end] getName]
    puts $report [format "%-6d %-9s %7d %9.0f  %s / %s" $index $domain [llength $order] \
        [expr {double($wire) / $dbu}] $first $last]
    set position 0
    foreach inst $order {
        puts $listing "$index $position [$inst getName]"
        incr position
    }
    incr index
}
close $report
close $listing
puts [format "SCAN %d flops in %d chains, %d to %d long, %d scan enables joined" \
    [llength $flops] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $se_joined]
