# synthesis of a changed design, built like an earlier run where the text is the same, so that
# its netlist can be proved against that run's layout; SYNTH_LIKE names the earlier run's choices
rename synthesize synthesize_anew
proc synthesize {args} {
    synthesize_anew {*}$args -like $::env(SYNTH_LIKE)
}
source tools/synth.tcl
