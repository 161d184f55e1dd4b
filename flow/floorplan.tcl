source flow/setup.tcl

# OUTLINE
# The core is fixed in flow/settings.tcl (RTL freeze, from the routed
# area). It never shrinks below what the macro arrangement needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width 0.054
set site_height 0.270

source flow/macros.tcl
set core_width [expr {max($core_width, $macro_min_width)}]
set core_height [expr {max($core_height, $macro_min_height)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $site_height - 1e-6) * $site_height}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
puts [format "FLOORPLAN core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
    $core_width $core_height $cell_area $macro_area]

# MACROS
place_sram_macros

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# RESULTS
report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
