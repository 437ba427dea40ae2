source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 12_final
set ::clock_tree_built 1

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

# the SPEF is read ahead of the SDC, so that the port budgets see the routed tree, and again
# after it, so that the SDC's loads are timed with it
set mode $env(REPORT_MODE)
set corner [lindex $timing_corners 0]
set spef $env(BUILD_DIR)/final_$corner.spef
read_spef $spef
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set stem $env(BUILD_DIR)/12_final.$mode.$corner
report_clock_trees $stem.tree.txt
report_slack_by_clock $stem.timing.txt [list max $corner min $corner]
if {$mode eq "func"} {
    report_gating_checks $stem.gating.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.drv.txt
write_sdc $env(BUILD_DIR)/final_$mode.$corner.sdc
