proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# EDGES
# Each interface's pins go to the edge that its partner faces.
set_io_pin_constraint -pin_names [port_names noc_*] -region right:*
set_io_pin_constraint -pin_names [port_names pa_*] -region top:*
set_io_pin_constraint -pin_names [port_names {pb_* ring_* clk_ring rst_ring_n}] -region left:*

# CLOCK, RESET AND TEST
# The SoC clock spine ends at the south-west corner, so clk_core takes the
# first track there and the other control pins follow along the south edge.
set corner_ports [port_names {div_rst_n rst_core_n rst_a_n rst_b_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $corner_ports -region bottom:0-$corner_pin_span
place_pin -pin_name clk_core -layer M5 -location {0.060 0} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -write_pin_placement $build/2_floorplan.pins
