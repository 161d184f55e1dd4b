read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# BAD INPUT
# One leaf of the clk_a tree gets six hold buffers in series ahead of its
# registers, so clk_a is skewed within itself and against clk_core.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc behind_gate_a {net} {
    while {[set driver [driver_of $net]] ne ""} {
        if {[$driver getName] eq "u_clocks.u_gate_a.u_icg"} {
            return 1
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set sinks {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![behind_gate_a $net]} continue
    set sinks [lmap iterm [$net getITerms] {
        expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}
    }]
    if {[llength $sinks] >= 4} break
}
if {[llength $sinks] < 4} {
    error "skewed tree: no clk_a leaf net with registers"
}

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [[[lindex $sinks 0] getInst] getLocation] x y
set input $net
for {set stage 0} {$stage < 6} {incr stage} {
    set delay [odb::dbInst_create $block $master skew_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $input
    set input [odb::dbNet_create $block skew_delay_net_$stage]
    [$delay findITerm Y] connect $input
    foreach supply {VDD VSS} {
        [$delay findITerm $supply] connect [$block findNet $supply]
    }
}
foreach sink $sinks {
    $sink disconnect
    $sink connect $input
}
puts "BAD INPUT [llength $sinks] clk_a registers behind six delay cells on [$net getName]"
write_db $::env(OUTPUT)
