# the ECO's final database, read from its spliced DEF, with the netlist and parasitics that the
# level's later steps read
source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $env(ECO_DIR)/final.def

check_placement -verbose
drt::check_drc -output_file $env(ECO_DIR)/final.markers.rpt
puts "route: router violations [count_route_markers $env(ECO_DIR)/final.markers.rpt]"

# the spares are all still there, two of them now in use
set ::env(BUILD_DIR) $env(ECO_DIR)
source $env(FLOW_DIR)/spare_count.tcl
check_spares eco
report_cells

write_db $env(ECO_DIR)/12_final.odb
write_db $env(ECO_DIR)/final.odb
write_verilog $env(ECO_DIR)/final.v

load_timing
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $timing_corners {
    write_spef $env(ECO_DIR)/final_$corner.spef
}
puts "eco: final database, netlist and parasitics written"
