set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

# FILL
# Plain fillers only, one set for each threshold, since a gap takes the
# implant of its neighbours. Decap cells placed after routing can break
# spacing to the wires over them.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
set antenna_count [check_antennas -report_file $build/reports/6_final_antennas.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/6_final_grid_$net.rpt
}
drt::check_drc -output_file $build/reports/6_final_drc.rpt
set drc_count 0
if {[file exists $build/reports/6_final_drc.rpt]} {
    set file [open $build/reports/6_final_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "FINAL router violations $drc_count, antenna violations $antenna_count"

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# PARASITICS AND TIMING
# Extraction keeps its result on a layout with faults, which the checks
# above count, so that the timing of such a layout can still be read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage final
report_clock_skew -digits 1 > $build/reports/final.skew
report_wire_length -summary > $build/reports/final.wires
