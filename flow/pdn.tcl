source $env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 pitch near 21.6 um that fits a whole number of strap pairs across the core, so that the
# outermost pairs stand over the SRAMs at the core edges, whose supply current has no other way up
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_margin 0.1
proc mesh_pitch {span} {
    set pair [expr {2 * $::mesh_width + $::mesh_spacing}]
    set steps [expr {max(1, round(($span - $pair) / 21.6))}]
    expr {floor(($span - $pair - 2 * $::mesh_margin) / $steps / 0.004) * 0.004}
}
set mesh_x [mesh_pitch [expr {[$core dx] / double($dbu)}]]
puts [format "pdn: M9 pitch %.3f um" $mesh_x]

# M8 straps stand in the gaps between the M6 pairs, every fourth gap. pdngen leaves out an M6 to
# M9 via stack wherever an M8 strap of either net lies over the M6 strap, and the 1.6 um M8 straps
# of release 2.0 cut 17 of its 44 M6 straps off the mesh this way.
set m6_pitch 4.864
set m8_pitch [expr {4 * $m6_pitch}]
set m8_offset 2.825

# rails on M1 and M2, straps on M5 and M6 over core and macros,
# mesh on M8 and M9 whose M9 straps are the block pins; the M6 straps are as wide as the
# rules allow with an odd number of least widths, because they carry the SRAM current to the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the pitches are sized for the cells' current density in this outline: M5 (97 tracks) for the
# rails between its straps, M6 (76 tracks) for the M5 straps between its own
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.656 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 0.48 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_x -offset $mesh_margin

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries no straps: M6 runs parallel to M8, so it reaches the mesh by via stacks
# under the M9 straps. pdngen's default cut pitch on V6 and V8 breaks the via spacing
# rules, so both connections get a wider one. A full stack would draw its M7 pad as wide
# as the M9 strap, and M7 may be at most 0.64 um wide, so the stack keeps two columns of cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the coefficient SRAMs are narrower than the strap pitch, so their own M5 straps are denser
define_pdn_grid -name coeffs -voltage_domains CORE -macro -cells fakeram_32x46 -halo $env(MACRO_HALO)
add_pdn_stripe -grid coeffs -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid coeffs -layers {M4 M5}
add_pdn_connect -grid coeffs -layers {M5 M6}

# SRAM supply pins on M4, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 3_pdn
