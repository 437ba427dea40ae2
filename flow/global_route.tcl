source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 8_cts
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
add_shift_mode

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use $env(DONT_USE)

global_route -congestion_report_file $env(BUILD_DIR)/9_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack_by_clock $env(BUILD_DIR)/9_global_route.timing_before_repair.txt

# repairs on the routed estimate, with the touched nets routed again
global_route -start_incremental
remove_hold_cells_on_failing_setup [lindex $timing_corners 0]
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
source $env(FLOW_DIR)/observation_taps.tcl
move_observation_taps
detailed_placement
global_route -end_incremental -congestion_report_file $env(BUILD_DIR)/9_global_route.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_trees $env(BUILD_DIR)/9_global_route.tree.txt
report_slack_by_clock $env(BUILD_DIR)/9_global_route.timing.txt
report_gating_checks $env(BUILD_DIR)/9_global_route.gating.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD_DIR)/9_global_route.drv.txt
if {[report_cells] > $env(SLVT_LIMIT)} {
    error "SLVT share above $env(SLVT_LIMIT)%"
}
report_clock_cells
if {[info procs after_stage] ne ""} {
    after_stage 9_global_route
}

save_stage 9_global_route
