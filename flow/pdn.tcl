source $env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 over core and macros,
# mesh on M8 and M9 whose M9 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries no straps: M6 runs parallel to M8, so it reaches the mesh by via stacks
# under the M9 straps. pdngen's default cut pitch on V6 and V8 breaks the via spacing
# rules, so both connections get a wider one.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 3_pdn
