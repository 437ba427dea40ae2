source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 11_1_eco
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

filler_placement $env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# fill comes after routing, so the router's checker runs once more over it
drt::check_drc -output_file $env(BUILD_DIR)/12_final.markers.rpt
puts "route: router violations with fill [count_route_markers $env(BUILD_DIR)/12_final.markers.rpt]"
report_cells

if {[info procs after_stage] ne ""} {
    after_stage 12_final
}

source $env(FLOW_DIR)/spare_count.tcl
check_spares 12_final

# the database and DEF go out before extraction, which drops the router's patches
save_stage 12_final
write_db $env(BUILD_DIR)/final.odb
write_def $env(BUILD_DIR)/final.def
write_verilog $env(BUILD_DIR)/final.v

# the kit has one set of extraction rules, so both corners' SPEF files come from one extraction
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $timing_corners {
    write_spef $env(BUILD_DIR)/final_$corner.spef
}
