# ECO EDITS: SLEW
# Sourced by flow/eco.tcl in the last round, at SS in shift mode, where
# scan_en switches and every net but the case-analysis ones has a slew.
# The hold rounds come after the slew repair of eco_timing.tcl, and in run
# final-416-freeze-12 the shift round at FF made the BUFx16f that carries a
# scan input across the block (load_slew15446, ahead of
# u_tracker.next[1910]/SI) an HB1xp67 delay cell: 402 ps against 320 ps at
# SS in the sign-off's electrical check. Hold is not repaired here: the few drivers
# that this round sizes up or buffers lose little delay.
repair_design -slew_margin 10
