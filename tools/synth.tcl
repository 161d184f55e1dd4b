# Inputs come from the environment that tools.mk sets.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit (ps). The
# SRAM views are in ns and follow.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}

# Plain rising-edge flops only, each with a scan twin: DFFHQNx1..x3 become
# SDFHx1..x3 after the floorplan. DFFHQx4 has no twin. Scan flops, latches,
# falling-edge and asynchronous flops stay out, and so do the narrow xp cells
# that crowd the pin access. Clock gates are ICGx1; the floorplan stage
# joins the test enable of every inferred gate to scan_en.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    DFFASRHQN*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that
# the RTL checks and the equivalence proof pair them one to one.
set_register_policy keep
set_design_rules -same_polarity

# CLOCK GATING
# ASAP7 has no flop with an enable, so every register that holds its value
# would need a multiplexer in front of it. A gate for four or more bits that
# share an enable takes its place.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters [split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"]

set_flatten_separator .

# A second run for the cell count per unit keeps the named units as modules;
# its netlist is not laid out.
if {$::env(SYNTH_KEEP_UNITS) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP_UNITS)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis passes both clocks through the ring clock mux whatever the case
# analysis says, and reads -allow_paths clock groups as related clocks. The
# ring registers then look clocked by clk_core as well, and the ring delay
# bounds relax the whole core clock. Ring crossings are plain synchronizer
# paths, so synthesis leaves them out.
set_false_path -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_a clk_b}]
set_false_path -from [get_clocks {clk_core clk_a clk_b}] -to [get_clocks clk_ring]

# The instantiated clock gates are kept even where an enable looks constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -effort medium

# RESULTS
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
