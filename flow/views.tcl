source $env(FLOW_DIR)/corners.tcl
load_stage 12_final
set ::clock_tree_built 1

set corner [lindex $timing_corners 0]
set views $env(VIEWS_DIR)
file mkdir $views

# the timing model would count the clock port's driving cell into every arc and make hold at
# the top look better than it is, so the boundary drivers are left out of these views
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set spef $env(BUILD_DIR)/final_$corner.spef
read_spef $spef
read_sdc $env(FUNC_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -corner $corner -library_name $env(TOP)_$corner $views/$env(TOP)_$corner.lib
if {$corner eq [lindex $env(VIEW_CORNERS) 0]} {
    write_abstract_lef $views/$env(TOP).lef
}
