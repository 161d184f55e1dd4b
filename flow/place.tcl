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
