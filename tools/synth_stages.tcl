# synthesis as tools/synth.tcl runs it, also writing the inner stages that guide the equivalence
# check; the same inputs give the same netlist, byte for byte
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
