# Hold is repaired at one corner in one mode a session. Both corners in one
# session mix their clock latencies, which showed hold misses that the fast
# corner alone doesn't have. setup.tcl reads the libraries that LIBERTY_SS
# names and the constraints that SDC_FUNC names, so both are pointed at the
# corner and the mode of this session.
set corner $::env(HOLD_CORNER)      ;# SS or FF
set mode $::env(HOLD_MODE)          ;# func or shift
set ::env(LIBERTY_SS) $::env(LIBERTY_$corner)
if {$mode eq "shift"} {
    set ::env(SDC_FUNC) $::env(SDC_SHIFT)
}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

# HOLD CELLS
# setup.tcl bars the narrow cells, the delay cells among them. Hold repair
# gets them back, since they give more delay for their width than buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set stage $::env(STAGE_NAME)_${mode}_[string tolower $corner]

# PARASITICS
# From the placement, the global routes or, on a routed design, its SPEF.
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}

# A routed design is only reported here.
if {$::env(STAGE_OUTPUT) eq ""} {
    report_stage $stage
} else {
    report_stage ${stage}_before

    # REPAIR
    # The margin covers the step from estimated to extracted wires, which
    # took 2 to 3 ps of hold at FF. In shift mode only the ends that miss are
    # repaired: with the margin on every end, some 3,000 cells went onto
    # paths that met hold and took their setup slack in functional mode.
    # The chains' first flops take scan_in with the least delay that the
    # tester allows, and routing took up to 18 ps from those paths at FF
    # (-12.6 ps in the flow, -5.6 ps at sign-off, run signoff_timing_1).
    # For the repair alone, scan_in arrives 15 ps earlier than the shift
    # constraints say, so that those paths keep a margin after routing.
    if {$mode eq "shift"} {
        set_input_delay {*}[at_mean_arrival clk_shift] -min -15 [get_ports scan_in*]
    }
    set routed [expr {$parasitics eq "global_routing"}]
    set options [list -hold_margin [expr {$routed ? 6 : 4}] -max_buffer_percent 10]
    if {$mode eq "shift"} {
        lappend options -hold_missed_only
    }
    if {$routed} {
        global_route -start_incremental
    }
    repair_timing -hold {*}$options
    detailed_placement
    if {$routed} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    check_placement -verbose
    report_stage $stage

    write_db $::env(STAGE_OUTPUT)
    write_def [file rootname $::env(STAGE_OUTPUT)].def
}
