# PIN TABLE
# flow/pin_order.csv gives each port its edge, layer and position along the
# edge (x on north and south, y on east and west), on the layer's tracks.
set table [open flow/pin_order.csv]
set header {}
set pin_rows {}
while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$header eq ""} {
        set header [split $line ,]
        continue
    }
    lappend pin_rows [split $line ,]
}
close $table

foreach column {port edge layer position_um} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
        error "pins: flow/pin_order.csv has no column $column"
    }
}

# COVERAGE
# Every port of the netlist must have exactly one row, and every row a port.
set design_ports {}
foreach port [get_ports *] {
    dict set design_ports [get_full_name $port] 1
}
set table_ports {}
set faults {}
foreach row $pin_rows {
    set name [lindex $row $index(port)]
    if {[dict exists $table_ports $name]} {
        lappend faults "$name has two rows"
    }
    dict set table_ports $name 1
    if {![dict exists $design_ports $name]} {
        lappend faults "$name is no port of the design"
    }
}
foreach name [dict keys $design_ports] {
    if {![dict exists $table_ports $name]} {
        lappend faults "$name is missing from the table"
    }
}
if {[llength $faults] > 0} {
    error "pins: flow/pin_order.csv does not match the ports: [join [lrange $faults 0 9] {; }]"
}

# PLACEMENT
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
foreach row $pin_rows {
    set position [lindex $row $index(position_um)]
    switch [lindex $row $index(edge)] {
        north { set location [list $position $die_height] }
        south { set location [list $position 0] }
        east  { set location [list $die_width $position] }
        west  { set location [list 0 $position] }
        default { error "pins: [lindex $row $index(port)] has no edge" }
    }
    place_pin -pin_name [lindex $row $index(port)] -layer [lindex $row $index(layer)] \
        -location $location -force_to_die_boundary
}
puts "PINS [llength $pin_rows] placed from flow/pin_order.csv"
