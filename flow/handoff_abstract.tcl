read_db $::env(HANDOFF_DB)
set handoff $::env(HANDOFF_DIR)
set top [[ord::get_db_block] getName]

# ABSTRACT
# Each metal layer in use is blocked over the whole outline. The supply
# pins are cut down to the bump landings afterwards (scripts/handoff_lef.py).
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/$top.abstract.lef

# NETLIST WITH SUPPLIES
# Fillers carry no logic and stay out, as in the flow's own netlist.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -include_pwr_gnd -remove_cells $fillers $handoff/$top.pg.v
