# Ananas-TRG synthesis with stages

# Wrap synthesize so that the flow's own script also writes the inner stages, which guide the
# equivalence check and leave the netlist as it was
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages $::env(EQUIV_STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
