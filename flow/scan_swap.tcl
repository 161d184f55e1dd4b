# SCAN SWAP
# Every flop becomes a scan flop of the same size and threshold (DFFHQNx2 to
# SDFHx2), with its scan enable on the scan_en port. Until the chains are
# stitched after global placement, each scan input takes the flop's own data
# net, which adds no wire and no new path.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]

    # The new cell takes over the old one's name and nets.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan swap: $plain plain flops have no scan twin"
}
# Clock gates that synthesis inferred have their test enable tied low. They
# join scan_en, so that every gated register shifts.
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied 1
    if {$net ne "NULL"} {
        set tied 0
        foreach term [$net getITerms] {
            if {[string match TIELO* [[[$term getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_joined
}
puts "SCAN swapped $swapped flops, joined $gates_joined clock gates to scan_en"
global_connect
