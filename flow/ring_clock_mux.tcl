# The ring clock mux: the AND-OR cell that niu_clock_mux instantiates. The
# tree stage feeds its clk_core input from the trunk (flow/cts.tcl).
set ring_clock_muxes [get_full_name [get_cells u_clocks.u_ring_mux.u_mux]]
if {[llength $ring_clock_muxes] != 1} {
    error "RING CLOCK MUX u_clocks.u_ring_mux.u_mux not found"
}
puts "RING CLOCK MUX $ring_clock_muxes"
