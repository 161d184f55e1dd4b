# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4
# supply pins, and M7 to M9 up to the bumps. M8 and M9 carry power only, so
# their straps are wide and dense. The M9 straps are the block's supply pins.
# The SoC's bumps stand at a 50 um pitch with 16 um pads, VDD and VSS
# alternating. With 1.6 um straps at a 10 um pitch for each net, VSS
# dropped 4.56% with one strap under each VSS pad (run final-416-freeze-8)
# and still 4.03% with two (run final-416-freeze-9, M9 offset 1.5 um), at
# the register file in the south middle, which lies 50 um from the nearest
# VSS bumps; the current through M8 and M9 towards them made most of that
# drop. The straps now stand every 5 um for each net (1.5 um wide, 1.0 um
# apart, the widest pair within the kit's 2 um width and 1 um wide-metal
# spacing rules), which about halves the sheet resistance of both layers,
# and each pad lies over three or four straps of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own: its V6 cuts stand 34 nm apart where
# the rule deck wants 45, and its V8 arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins are horizontal M4 bars over the whole macro; the core
# grid's M5 straps pass over them and take vias down.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "power grid: $net has shapes that don't reach the grid"
    }
}
