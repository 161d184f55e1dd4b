# Each chain keeps its flops and its two ends, and its inner order is taken
# again once the tree is built, so that neighbours in the chain share a leaf
# clock net where they can. A shift hop between two leaf nets sees their
# skew: on the layout of run signoff-6, 6,254 of the 22,831 hops across leaf
# nets needed hold cells (7,819 cells), against 50 of the 8,707 hops within
# one leaf net.
set block [ord::get_db_block]
set chain_count 16

proc scan_reorder_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan reorder: port $name is missing or unconnected"
    }
    return [$bterm getNet]
}

# The flop that drives the net, passing buffers that placement repair put on
# a hop, or "port" where the net comes from the scan input port.
proc scan_reorder_source {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A chain is walked back from scan_out to scan_in.
proc scan_reorder_walk {index limit} {
    set net [scan_reorder_port "scan_out\[$index\]"]
    set walked {}
    while {1} {
        set flop [scan_reorder_source $net "scan_in\[$index\]"]
        if {$flop eq "port"} {
            break
        }
        if {$flop eq ""} {
            error "scan reorder: chain $index breaks at net [$net getName]"
        }
        lappend walked $flop
        set net [[$flop findITerm SI] getNet]
        if {$net eq "NULL"} {
            error "scan reorder: chain $index breaks at the scan input of [$flop getName]"
        }
        if {[llength $walked] > $limit} {
            error "scan reorder: chain $index does not reach scan_in\[$index\]"
        }
    }
    if {[llength $walked] < 2} {
        error "scan reorder: chain $index holds [llength $walked] flops"
    }
    return [lreverse $walked]
}

proc scan_reorder_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc scan_reorder_crossings {order} {
    set count 0
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
        if {[scan_reorder_leaf $previous] ne [scan_reorder_leaf $flop]} {
            incr count
        }
    }
    return $count
}

# Buffers left without a load once their hop is gone.
proc scan_reorder_drop {net} {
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
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        scan_reorder_drop $input
    }
}

# NEW ORDER
# Leaf groups follow one another in the order in which the placed chain
# first reaches them, and each group keeps its flops in that order. The
# first and the last flop stay in place, so the chain still starts and ends
# near its ports and never ends on a synchronizer's first stage.
set flop_total [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
set plans {}
set before 0
set after 0
for {set index 0} {$index < $chain_count} {incr index} {
    set order [scan_reorder_walk $index $flop_total]
    set first [lindex $order 0]
    set last [lindex $order end]
    set groups [dict create]
    foreach flop [lrange $order 1 end-1] {
        dict lappend groups [scan_reorder_leaf $flop] $flop
    }
    set last_leaf [scan_reorder_leaf $last]
    set inner {}
    dict for {leaf members} $groups {
        if {$leaf ne $last_leaf} {
            lappend inner {*}$members
        }
    }
    if {[dict exists $groups $last_leaf]} {
        lappend inner {*}[dict get $groups $last_leaf]
    }
    set new_order [concat [list $first] $inner [list $last]]
    if {[lsort $new_order] ne [lsort $order]} {
        error "scan reorder: chain $index would change its flops"
    }
    incr before [scan_reorder_crossings $order]
    incr after [scan_reorder_crossings $new_order]
    lappend plans $index $new_order
}

# RESTITCH
# Each scan input moves to the output net of its new predecessor, whose QN
# already drives the old hop.
foreach {index new_order} $plans {
    foreach previous [lrange $new_order 0 end-1] flop [lrange $new_order 1 end] {
        set si [$flop findITerm SI]
        set old_net [$si getNet]
        set new_net [[$previous findITerm QN] getNet]
        if {$new_net eq "NULL"} {
            error "scan reorder: [$previous getName] has no output net"
        }
        if {$old_net eq $new_net} {
            continue
        }
        $si disconnect
        $si connect $new_net
        if {$old_net ne "NULL"} {
            scan_reorder_drop $old_net
        }
    }
}

# CHECK
set seen 0
set listing [open $::env(BUILD_DIR)/scan_chains_tree.order w]
foreach {index new_order} $plans {
    set walked [scan_reorder_walk $index $flop_total]
    if {$walked ne $new_order} {
        close $listing
        error "scan reorder: chain $index is not in the planned order"
    }
    set position 0
    foreach flop $walked {
        puts $listing "$index $position [$flop getName]"
        incr position
    }
    incr seen [llength $walked]
}
close $listing
if {$seen != $flop_total} {
    error "scan reorder: $flop_total scan flops, $seen in chains"
}
puts "SCAN reorder: $seen flops, hops across leaf clock nets $before before and $after after"
