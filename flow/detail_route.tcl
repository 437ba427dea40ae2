source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 9_global_route
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
add_shift_mode

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
lassign [split $env(SIGNAL_LAYERS) -] bottom_layer top_layer

set_thread_count $env(ROUTE_THREADS)
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $env(BUILD_DIR)/10_detail_route.drc.rpt \
    -verbose 1

# the kit has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $env(BUILD_DIR)/10_detail_route.antenna.txt]
puts "route: antenna violations $antennas"

drt::check_drc -output_file $env(BUILD_DIR)/10_detail_route.markers.rpt
puts "route: router violations [count_route_markers $env(BUILD_DIR)/10_detail_route.markers.rpt]"

if {[info procs after_stage] ne ""} {
    after_stage 10_detail_route
}

# extraction drops the router's patches, so the database is written first
source $env(FLOW_DIR)/spare_count.tcl
check_spares 10_detail_route
save_stage 10_detail_route

set_thread_count $env(THREADS)
extract_for_timing $env(BUILD_DIR)/10_detail_route.spef
report_clock_trees $env(BUILD_DIR)/10_detail_route.tree.txt
report_slack_by_clock $env(BUILD_DIR)/10_detail_route.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD_DIR)/10_detail_route.drv.txt
report_cells
