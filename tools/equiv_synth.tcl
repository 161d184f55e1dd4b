# The synthesis script as it stands, with the inner stages and hints that
# guide the equivalence proof. The netlist is the same as without them.
rename synthesize synthesize_plain

proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_HINTS)
    write_hints $::env(EQUIV_HINTS)
}

source tools/synth.tcl
