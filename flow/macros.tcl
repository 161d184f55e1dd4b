# ORDER
# Macros are ordered by the indexes in their instance names. Port A's bank
# is the first index (g_bank[2].g_lane[1] is bank 2, lane 1).

proc index_key {name} {
    set key {}
    foreach {match index} [regexp -all -inline {(\d+)\\?\]} $name] {
        lappend key $index
    }
    return $key
}

proc compare_keys {a b} {
    foreach x [index_key $a] y [index_key $b] {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare $a $b]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -command compare_keys $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# GROUPS
set port_a_data [instances_of fakeram_256x64]
set port_b_data [instances_of fakeram_256x128]
set tracker_attributes [instances_of fakeregfile_128x64]
if {[llength $port_a_data] != 16 || [llength $port_b_data] != 1 || [llength $tracker_attributes] != 3} {
    error "macros: expected 16 fakeram_256x64, 1 fakeram_256x128 and 3 fakeregfile_128x64, found\
        [llength $port_a_data], [llength $port_b_data] and [llength $tracker_attributes]"
}

# Port B's check macro sits in the same unit as its data macro.
set port_b_unit [lindex [split $port_b_data .] 0]
set port_a_check {}
set port_b_check {}
foreach name [instances_of fakeram7_256x32] {
    if {[lindex [split $name .] 0] eq $port_b_unit} {
        lappend port_b_check $name
    } else {
        lappend port_a_check $name
    }
}
if {[llength $port_a_check] != 4 || [llength $port_b_check] != 1} {
    error "macros: expected 4 port A and 1 port B fakeram7_256x32, found\
        [llength $port_a_check] and [llength $port_b_check]"
}

# PORT A ROWS
# Two rows of two banks each. A bank is four data macros, one a lane, and
# its check macro. Macros face in pairs (MY then R0) so that their pin edges
# share one channel; the pairs stand back to back. Each pair holds one lane
# of the row's two banks, and the two check macros form the middle pair.
# A lane's write data goes to the same lane of every bank and its read data
# is selected among them, so the four macros of a lane stand in one channel
# of the two rows. With each bank on its own half, those nets crossed the
# rows from one half to the other on M6, the only horizontal signal layer
# over the macros (run record on congestion).
set port_a_rows {}
foreach row {0 1} {
    set left [expr {2 * $row}]
    set right [expr {2 * $row + 1}]
    set sequence {}
    foreach lane {0 1 2 3} {
        lappend sequence [lindex $port_a_data [expr {4 * $left + $lane}]] \
            [lindex $port_a_data [expr {4 * $right + $lane}]]
        if {$lane == 1} {
            lappend sequence [lindex $port_a_check $left] [lindex $port_a_check $right]
        }
    }
    lappend port_a_rows $sequence
}

set data_size [macro_size [lindex $port_a_data 0]]
set port_b_size [macro_size $port_b_data]
set tracker_size [macro_size [lindex $tracker_attributes 0]]

set row_width [expr {$pin_channel * 5}]
foreach name [lindex $port_a_rows 0] {
    set row_width [expr {$row_width + [lindex [macro_size $name] 0]}]
}
set macro_row_height [lindex $data_size 1]

# SIZE NEEDED
# Port B's data macro stands under the rows with two halos free.
set macro_min_width [expr {$west_strip + $row_width + $east_strip}]
set macro_min_height [expr {$north_strip + 2 * $macro_row_height + 2 * $macro_halo + [lindex $port_b_size 1]}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc place_one {name x y orientation} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {$orientation eq "MY" && [string match fakeregfile* [$master getName]]} {
        set width [expr {[$master getWidth] / 1000.0}]
        while {1} {
            set offset [expr {fmod($x + $width - 0.036, 0.048)}]
            if {$offset > 0.001 && $offset < 0.023} break
            set x [expr {$x + 0.054}]
        }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    return $x
}

proc place_sram_macros {} {
    global port_a_rows port_b_data port_b_check tracker_attributes
    global west_strip north_strip pin_channel macro_row_height port_b_size tracker_size

    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set core_y [expr {[$core yMin] / double($dbu)}]
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]

    # port A, rows from the north strip down
    set y [expr {$core_y + $core_height - $north_strip}]
    foreach sequence $port_a_rows {
        set x [snap [expr {$core_x + $west_strip}] 0.054]
        set y [snap_down [expr {$y - $macro_row_height}] 0.048]
        foreach name $sequence position {0 1 2 3 4 5 6 7 8 9} {
            set width [lindex [macro_size $name] 0]
            if {$position % 2 == 0} {
                place_one $name $x $y MY
                set x [snap [expr {$x + $width + $pin_channel}] 0.054]
            } else {
                place_one $name $x $y R0
                set x [expr {$x + $width}]
            }
        }
        set y [expr {$y - 0.48}]
    }

    # port B, under the rows at the west end; data pins face the west strip,
    # check pins face east
    set core_y [expr {ceil($core_y / 0.048 - 1e-9) * 0.048}]
    set x [snap [expr {$core_x + $west_strip}] 0.054]
    place_one $port_b_data $x $core_y R0
    place_one $port_b_check [expr {$x + [lindex $port_b_size 0]}] $core_y MY

    # tracker attributes, south middle: a facing pair and one back to back.
    # The router leaves their M4 pins clean only at some offsets to the
    # tracks and the M5 straps: the group routed clean at x = 116.532 um
    # (run final-416-cg-3, 115.452 um from the core's west edge), and moved
    # by 2.5 um or 2.6 um it left 80 and 390 violations at the pins. The
    # group keeps those offsets on a 10.8 um grid, a common multiple of the
    # site, the M3 to M5 track pitches and the M5 strap pitch, as near the
    # middle as the grid allows.
    set group_width [expr {3 * [lindex $tracker_size 0] + $pin_channel}]
    set middle [expr {$core_x + ($core_width - $group_width) / 2}]
    set clean_x [expr {$core_x + 115.452}]
    set x [expr {$clean_x + round(($middle - $clean_x) / 10.8) * 10.8}]
    set width [lindex $tracker_size 0]
    place_one [lindex $tracker_attributes 0] $x $core_y MY
    set x [expr {$x + 14.364}]
    set x [place_one [lindex $tracker_attributes 1] $x $core_y R0]
    place_one [lindex $tracker_attributes 2] [expr {$x + $width}] $core_y MY
}
