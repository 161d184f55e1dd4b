# The ring clock mux is built of plain gates, and STA sees clk_core pass it
# although test_mode holds that input closed. Once the tree is built, the
# mux sits behind buffers on the clk_ring port net, so it is found by
# walking them, and clk_core is stopped at its output.
set ring_clock_nets [list [get_nets clk_ring]]
set ring_clock_muxes {}
while {[llength $ring_clock_nets] > 0} {
    set net [lindex $ring_clock_nets 0]
    set ring_clock_nets [lrange $ring_clock_nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend ring_clock_nets [get_nets -of_objects $output]
        } else {
            lappend ring_clock_muxes [get_full_name $cell]
            set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $output
        }
    }
}
set ring_clock_muxes [lsort -unique $ring_clock_muxes]
puts "RING CLOCK MUX clk_core stopped at $ring_clock_muxes"
