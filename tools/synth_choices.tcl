# the choices of a synthesis run, for a later run with synth_like.tcl; only the choices go to
# standard output, and no netlist is written
foreach command {report_results report_cell_usage write_netlist} {
    rename $command {}
    proc $command {args} {}
}
source tools/synth.tcl
report_choices
