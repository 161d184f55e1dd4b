set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/scan_enable.tcl

# HOLD CELLS
# setup.tcl bars the narrow cells, the delay cells among them. Hold repair
# gets them back, since they give more delay for their width than buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    # GLOBAL ROUTE
    # Every layer from M2 to M7 keeps three quarters of its tracks for the
    # global router, which leaves the detailed router room at pin access.
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage grt_first

    # REPAIR ON GLOBAL ROUTES
    global_route -start_incremental
    repair_scan_enable
    repair_design
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 2 -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage grt
    write_db $build/5_1_grt.odb
} else {
    # DETAILED ROUTE
    # Antenna rules: the technology LEF has none, so there is nothing for the
    # router's antenna step or for diodes to do, and the check below only
    # confirms it.
    estimate_parasitics -global_routing
    detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 \
        -skip_antennas -verbose 1
    check_antennas -report_file $build/reports/5_route_antennas.rpt

    # The database and the DEF are written before any extraction, which drops
    # the router's patches.
    write_db $build/5_route.odb
    write_def $build/5_route.def

    # REPORTS
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_stage route
}
