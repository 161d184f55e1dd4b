source flow/setup.tcl
source flow/report.tcl
source flow/scan_enable.tcl

# HOLD CELLS
# setup.tcl bars the narrow cells, the delay cells among them. Hold repair
# gets them back, since they give more delay for their width than buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set time_unit [sta::unit_scale time]

# SRAM CLOCK TAPS
# The tree builder would put the SRAMs on a macro tree of their own, not
# balanced against the registers. Each SRAM instead gets a buffer beside
# its clock pin before the tree is built, so that the tree balances the
# buffer with the registers. The buffer is moved up the tree afterwards.
set dbu [$block getDbUnitsPerMicron]
set sram_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sram_pins [$inst getName] [[$iterm getMTerm] getName]
    }
}
foreach inst_name [dict keys $sram_pins] {
    set pins [dict get $sram_pins $inst_name]
    lassign [[[$block findInst $inst_name] findITerm [lindex $pins 0]] getAvgXY] found x y
    set tap_buffer($inst_name) [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL \
        -load_pins [lmap pin $pins {get_pins "$inst_name/$pin"}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_tap -net_name sram_clock]
    set tap_pin($inst_name) "$inst_name/[lindex $pins 0]"
}
detailed_placement
puts "CTS [dict size $sram_pins] SRAM clock taps"

# RING CLOCK MUX
# The tree builder reads no case analysis, so it took the ring clock mux's
# clk_core input for a path to the 152 ring registers and balanced the whole
# tree against it: 45 ps more insertion at the tree stage (416 to 445 ps
# against 372 to 401 ps without it, on the placement of the fixed outline).
# The input is taken off clk_core for the tree and fed from the trunk after
# it (TEST CLOCK AT THE RING MUX below).
source flow/ring_clock_mux.tcl
set ring_mux_inst [$block findInst $ring_clock_muxes]
set ring_mux_core [$ring_mux_inst findITerm B1]
set ring_mux_ring [$ring_mux_inst findITerm A1]
if {[$ring_mux_core getNet] eq "NULL" || [[$ring_mux_core getNet] getName] ne "clk_core"} {
    error "RING CLOCK MUX $ring_clock_muxes/B1 is not on clk_core"
}
$ring_mux_core disconnect

# CLOCK GATES
# Synthesis maps every clock gate to ICGx1_ASAP7_75t_R. Behind a gate the
# builder adds a buffer, so the gated registers were the latest of clk_core.
# SLVT gates of twice the drive took the tree stage's register mean from
# 396.7 to 339.8 ps on the same placement (ICGx3 gave 339.3). The gates are
# 3,117 cells, 2.6% of the layout's, so the SLVT share stays far under its
# limit. The swap keeps each gate's function and pins.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
detailed_placement
puts "CTS $gates clock gates made ICGx2_ASAP7_75t_SL"

# CLOCK TREE
# SLVT buffers keep clk_core within its insertion limit. The skew bound
# leaves half of the 60 ps limit to routing and the corners.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set_cts_config -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL
# Leaves aim at 55 ps of slew at the registers at SS (the builder's own aim
# was 37.5 ps), so that they drive more registers and the tree is shallower:
# 342 to 369 ps of insertion at the tree stage, against 377 to 405 ps with
# the builder's aim, on the same placement. The sign-off's limit on clock
# slew is 60 ps at TT.
clock_tree_synthesis -max_skew 30 -no_inverters -apply_ndr root_only -max_slew 55
estimate_parasitics -placement

# CLOCK ARRIVALS
# Latest rising arrival of a clock at a pin, in ps.
proc clock_arrival {pin_name {clock clk_core}} {
    global time_unit
    set pin [get_pins $pin_name]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set iterator [sta::Vertex_path_iterator $vertex rise max]
    set arrival ""
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[regexp "\\s$clock \\^ \\(clock" [$path tag]]} {
            set value [expr {[$path arrival] / $time_unit}]
            if {$arrival eq "" || $value > $arrival} {
                set arrival $value
            }
        }
    }
    $iterator finish
    return $arrival
}

set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk_core] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [clock_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
        lappend register_arrivals $arrival
    }
}
set register_mean [expr {[::tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_target [expr {$register_mean - 50.0}]
puts [format "CTS clk_core registers: %d, mean arrival %.1f ps" [llength $register_arrivals] $register_mean]

# SRAM LEAD
# SRAM clock pins lead the register mean by 50 ps. Each tap is tried on its
# leaf net and on the two nets above it, and stays where its clock pin comes
# nearest that target. The nets above lie close to the leaf buffer, so the
# branch is short and the registers' arrivals hardly move.
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                return ""
            }
            return [[$driver findITerm A] getNet]
        }
    }
    return ""
}

foreach inst_name [dict keys $sram_pins] {
    set input [[$block findInst [get_full_name $tap_buffer($inst_name)]] findITerm A]
    set candidates [list [$input getNet]]
    foreach level {1 2} {
        set above [net_above [lindex $candidates end]]
        if {$above eq "" || $above eq "NULL"} break
        lappend candidates $above
    }
    set best ""
    foreach net $candidates {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival $tap_pin($inst_name)]
        if {$best eq "" || abs($arrival - $sram_target) < abs($best_arrival - $sram_target)} {
            set best $net
            set best_arrival $arrival
        }
    }
    $input disconnect
    $input connect $best
    set tap_net($inst_name) [$best getName]
    set_dont_touch $tap_buffer($inst_name)
}
estimate_parasitics -placement

set file [open $build/reports/cts.sram_clocks w]
puts $file [format "register mean arrival %.1f ps, SRAM clock pin target %.1f ps" $register_mean $sram_target]
foreach inst_name [dict keys $sram_pins] {
    set arrival [clock_arrival $tap_pin($inst_name)]
    puts $file [format "%-50s %-26s pin %6.1f  lead %6.1f" $inst_name $tap_net($inst_name) \
        $arrival [expr {$register_mean - $arrival}]]
}
close $file

# LATE CLOCK GATES
# The builder balances the trees behind clock gates coarsely. In run
# final-416-freeze-4 two gates of the release unit hung on a leaf with two
# levels of buffers of their own for five and six registers within 25 um,
# and those registers came 48 to 72 ps after the register mean at the tree
# stage (370.5 ps after routing, the latest of clk_core by 28 ps).
# A gate whose latest register is more than 40 ps after the mean is mended
# in two steps. First, a tree of two levels behind a gate of 16 registers
# or fewer loses its leaf buffers, and the registers hang on its first
# buffer. Then, if still late, the gate is tried on the two nets above its
# clock net, and stays where its registers' earliest and latest arrivals
# lie nearest the mean. Moving the gates alone, and judging them by their
# latest register, put those registers 40 ps before the mean after routing
# (run final-416-freeze-6); with a 20 ps threshold it also moved six port
# gates of 69 to 144 registers (21 to 33 ps late here, not after routing)
# onto one upper net, whose other registers became the latest after routing
# (run final-416-freeze-5).
proc gate_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"
            }
        }
    }
    return $pins
}
# Earliest and latest arrival at the pins.
proc arrival_range {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc range_cost {range} {
    global register_mean
    lassign $range earliest latest
    return [expr {max($latest - $register_mean, $register_mean - $earliest)}]
}
# Loads of a net other than its driver.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
# A gate that drives one buffer whose loads are all buffers driving only
# registers: the registers move to the first buffer's net, and the leaf
# buffers go. Returns the number of buffers removed.
proc collapse_gate_tree {gate} {
    set loads [net_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1} { return 0 }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} { return 0 }
    set root_net [[$root findITerm Y] getNet]
    set leaves {}
    set registers {}
    foreach iterm [net_loads $root_net] {
        set leaf [$iterm getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} { return 0 }
        foreach load [net_loads [[$leaf findITerm Y] getNet]] {
            if {[[$load getMTerm] getName] ne "CLK"} { return 0 }
            lappend registers $load
        }
        lappend leaves $leaf
    }
    if {[llength $registers] > 16} { return 0 }
    foreach leaf $leaves {
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach load [net_loads $leaf_net] {
            $load disconnect
            $load connect $root_net
        }
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    return [llength $leaves]
}
set late_limit [expr {$register_mean + 40.0}]
set lifted 0
set collapsed 0
# The gates are listed first, since collapsing destroys instances.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set pins [gate_registers $gate]
    if {[llength $pins] == 0} continue
    set range [arrival_range $pins]
    if {[llength $range] == 0 || [lindex $range 1] <= $late_limit} continue
    set before $range
    set removed [collapse_gate_tree $gate]
    if {$removed > 0} {
        incr collapsed
        estimate_parasitics -placement
        set range [arrival_range $pins]
    }
    set input [$gate findITerm CLK]
    set start_net [$input getNet]
    set best $start_net
    set best_range $range
    if {[lindex $range 1] > $late_limit} {
        set candidates [list $start_net]
        foreach level {1 2} {
            set above [net_above [lindex $candidates end]]
            if {$above eq "" || $above eq "NULL"} break
            lappend candidates $above
        }
        foreach net [lrange $candidates 1 end] {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set trial [arrival_range $pins]
            if {[range_cost $trial] < [range_cost $best_range]} {
                set best $net
                set best_range $trial
            }
        }
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
        if {$best ne $start_net} {
            incr lifted
        }
    }
    puts [format "CTS late gate %s, %d registers: %.1f to %.1f ps on %s; %d leaf buffers removed; %.1f to %.1f ps on %s" \
        [$gate getName] [llength $pins] {*}$before [$start_net getName] $removed \
        {*}$best_range [$best getName]]
}
puts "CTS late clock gates: $collapsed trees collapsed, $lifted gates moved up the tree"

# UNBUFFERED CLOCK NETS
# The tree builder stops at a plain gate in a clock path, such as the ring
# clock mux, and leaves its registers on the gate's own output. Such a net
# gets a tree of its own, and one with ten registers or fewer a single
# buffer, which the builder may not give it. A clock gate drives ten
# registers or fewer itself: a buffer there came after the tree was
# balanced and made those registers the latest of clk_core, 20 ps behind
# the rest (run final-416-cg-3).
array unset unbuffered
array unset gate_driven
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver_cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
    if {[string match BUF* $driver_cell]} continue
    incr unbuffered([get_full_name $net])
    set gate_driven([get_full_name $net]) [string match ICG* $driver_cell]
}
set tree_nets {}
foreach net_name [array names unbuffered] {
    if {$unbuffered($net_name) > 10} {
        lappend tree_nets $net_name
    } elseif {$gate_driven($net_name)} {
        continue
    } else {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets $net_name] \
            -buffer_name small_clock -net_name small_clock
    }
    puts "CTS unbuffered clock net $net_name, $unbuffered($net_name) registers"
}
if {[llength $tree_nets] > 0} {
    clock_tree_synthesis -clk_nets $tree_nets -max_skew 30 -no_inverters -apply_ndr none
}
estimate_parasitics -placement

# TEST CLOCK AT THE RING MUX
# In test mode clk_core reaches the ring registers through the ring clock
# mux and the ring tree behind it. Hung on a core leaf, they would be
# clocked about 100 ps after the core registers and paths into them would
# miss hold in shift mode. The mux's clk_core input is fed from the trunk
# instead, through delay cells beside the mux, until the ring registers meet
# the core register mean. A branch of the trunk delays every register alike,
# so the core tree keeps its skew.
set root_buffer [[lindex [[$block findNet clk_core] getITerms] 0] getInst]
set trunk [[$root_buffer findITerm Y] getNet]
# The builder copies the mux to share out the ring registers, and may size
# the copies; they take the mux's open clk_core input with them, so every
# AO22 with an open B1 is joined too (run final-416-freeze-2 missed the
# resized copies, and the ring scan chain didn't shift).
set ring_mux_copies {}
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm B1]
    if {[$input getNet] eq "NULL"} {
        $input connect $trunk
        lappend ring_mux_copies [$inst getName]
    }
}
if {[lsearch -exact $ring_mux_copies $ring_clock_muxes] < 0} {
    error "RING CLOCK MUX $ring_clock_muxes/B1 was not open after the tree"
}
puts "CTS ring mux and [expr {[llength $ring_mux_copies] - 1}] copies joined to the trunk"
foreach mux $ring_clock_muxes {
    estimate_parasitics -placement
    set core_pins [lmap copy $ring_mux_copies {string cat $copy /B1}]
    set ring_input $mux/A1

    set ring_arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk_ring] {
        lappend ring_arrivals [clock_arrival [get_full_name $pin] clk_ring]
    }
    set ring_latency [expr {[::tcl::mathop::+ {*}$ring_arrivals] / [llength $ring_arrivals]
                            - [clock_arrival $ring_input clk_ring]}]
    set target [expr {$register_mean - $ring_latency}]

    set inst [$block findInst $mux]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    set arrival [clock_arrival [lindex $core_pins 0]]
    # Each step takes the largest cell whose delay, guessed first and then
    # as measured, still fits.
    set step_delay [dict create HB4xp67_ASAP7_75t_R 70.0 HB1xp67_ASAP7_75t_R 45.0 BUFx2_ASAP7_75t_R 18.0]
    set cells 0
    while {$target - $arrival > 10.0 && $cells < 16} {
        set cell BUFx2_ASAP7_75t_R
        foreach candidate {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {
            if {[dict get $step_delay $candidate] <= $target - $arrival + 5.0} {
                set cell $candidate
                break
            }
        }
        set delay_cell [insert_buffer -buffer_cell $cell -load_pins [get_pins $core_pins] \
                            -location $location -buffer_name ring_test_clock -net_name ring_test_clock]
        estimate_parasitics -placement
        set before $arrival
        set arrival [clock_arrival [lindex $core_pins 0]]
        dict set step_delay $cell [expr {$arrival - $before}]
        # A cell that overshoots the target by more than it leaves short is
        # taken out again; the loop then tries the next smaller one with its
        # measured delay. Driving all the mux copies, the delay cells are
        # slower than their guess.
        if {$arrival - $target > $target - $before} {
            set cell_db [$block findInst [get_full_name $delay_cell]]
            set cell_input [[$cell_db findITerm A] getNet]
            set cell_output [[$cell_db findITerm Y] getNet]
            foreach pin $core_pins {
                set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
                $iterm disconnect
                $iterm connect $cell_input
            }
            odb::dbInst_destroy $cell_db
            odb::dbNet_destroy $cell_output
            estimate_parasitics -placement
            set arrival [clock_arrival [lindex $core_pins 0]]
            puts [format "CTS ring mux: %s overshot by %.1f ps and was taken out" \
                $cell [expr {[dict get $step_delay $cell] - ($target - $before)}]]
            if {$cell eq "BUFx2_ASAP7_75t_R"} break
            continue
        }
        set_dont_touch $delay_cell
        incr cells
    }
    puts [format "CTS ring mux %s: clk_core at %.1f ps after %d delay cells, target %.1f ps" \
        $mux $arrival $cells $target]
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_stage cts_tree
report_clock_skew -digits 1 > $build/reports/cts_tree.skew

# SCAN ORDER
source flow/scan_reorder.tcl

# REPAIR
repair_scan_enable
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 > $build/reports/cts.skew
report_cts -out_file $build/reports/cts.tree

write_db $build/4_1_cts.odb
