# STAGE REPORTS

proc clock_slacks {clock} {
    set worst 1e30
    set total 0.0
    set ends 0
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [$path_end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr ends
        }
    }
    return [list $worst $total $ends]
}

proc report_stage {stage} {
    global build
    file mkdir $build/reports
    set time_unit [sta::unit_scale time]

    set file [open $build/reports/$stage.timing w]
    puts $file "setup slack by capturing clock, ps (worst, total negative, failing ends)"
    set summary {}
    foreach clock [get_clocks *] {
        set name [get_full_name $clock]
        lassign [clock_slacks $name] worst total ends
        if {$worst == 1e30} {
            puts $file [format "%-10s no timed ends" $name]
            continue
        }
        set worst [expr {$worst / $time_unit}]
        set total [expr {$total / $time_unit}]
        puts $file [format "%-10s %10.1f %12.1f %8d" $name $worst $total $ends]
        dict set summary $name [list $worst $total]
    }
    close $file

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $build/reports/$stage.paths
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/$stage.hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.electrical
    report_design_area > $build/reports/$stage.area

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set used 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set line [format "%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f instances=%d utilization=%.3f core_um2=%.0f slvt_share=%.3f" \
        $stage [expr {$worst / $time_unit}] [expr {$total / $time_unit}] [expr {$hold / $time_unit}] \
        $cells [expr {$used / $core_area}] $core_area [expr {double($slvt) / $cells}]]
    set file [open $build/reports/$stage.summary w]
    puts $file $line
    close $file
    puts "STAGE $line"
}
