source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by location once the flops have their global places.
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Every port that switches gets its own buffer, so the outside load and
# driver see one cell and the placed logic stays behind it.
estimate_parasitics -placement
buffer_ports

# scan_en and test_mode are held by case analysis in the functional
# constraints, so buffer_ports passes them by and the timer gives their
# nets no slew. Each gets a port buffer here, and scan_en's tree (some
# 34,500 scan enable and clock gate test pins) is repaired with its case
# analysis lifted: left alone, 76 pins behind its port missed the slew limit
# at sign-off (run signoff_timing_1).
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port -net_name ${port}_buffered
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
report_stage place

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
