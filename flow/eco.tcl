source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl

# the first round starts from detailed routing and takes out surplus hold cells; a later round
# (eco_repair.tcl) sets these before sourcing this script
if {![info exists ::eco_stage]} {
    set ::eco_input 10_detail_route
    set ::eco_stage 11_eco
    set ::eco_trim 1
    set ::eco_hold_margin $env(HOLD_MARGIN)
}
set stage $::eco_stage
load_stage $::eco_input
set ::clock_tree_built 1

# the routed parasitics are read ahead of the constraints, so that the port budgets take their
# reference registers on the routed tree, as sign-off does; read after them, the ADC inputs were
# timed 7 ps away from sign-off and took a hold cell that setup could not afford (run r19). The
# kit has one set of extraction rules, so one extraction serves both corners.
source $env(PLATFORM_DIR)/setRC.tcl
extract_for_timing $env(BUILD_DIR)/${stage}.before.spef
load_timing
set_propagated_clock [all_clocks]
read_spef $env(BUILD_DIR)/${stage}.before.spef
add_shift_mode $env(BUILD_DIR)/${stage}.before.spef

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
lassign [split $env(SIGNAL_LAYERS) -] bottom_layer top_layer
set_dont_use $env(DONT_USE)

report_slack_by_clock $env(BUILD_DIR)/${stage}.timing_before.txt

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
remove_hold_cells_on_failing_setup [lindex $timing_corners 0]
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
# hold repair keeps a guard on setup, since the ADC capture paths have little of either. The
# repair also pads ends that meet the margin narrowly, so a later round runs it only where an end
# is under its margin in some scene.
set hold_needed $::eco_trim
# one path comes back for each path group, and the worst of any group counts
foreach scene [dict keys $scene_modes] {
    set_mode [dict get $scene_modes $scene]
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1] {
        if {[get_property $path slack] < $::eco_hold_margin} {
            set hold_needed 1
        }
    }
}
set_mode $main_mode
if {$hold_needed} {
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $env(ECO_SETUP_GUARD)
} else {
    puts "timing: every end meets hold by $::eco_hold_margin ps in every scene, so no hold repair"
}

# surplus hold cells come out after hold repair, which also pads ends that meet the margin narrowly
# and would put them back. Hold is judged in every scene of both modes, and 1 ps over the margin is
# kept, because the wires that replace the cells are timed on estimates until they are routed: in a
# trial without it the routed ones left five paths up to 0.5 ps under the margin.
set divider [get_pins u_clock_reset.u_div2.u_cell/CLK]
set lag [expr {[clock_arrival $divider clk_core [lindex $timing_corners 0]] - \
    [clock_arrival $divider clk_core [lindex $timing_corners end]]}]
if {$::eco_trim} {
    remove_surplus_hold_cells [dict keys $scene_modes] [expr {$env(HOLD_MARGIN) + 1}] $lag
}

# hold cells put in front of an SRAM pin leave its tap behind them, and a removed one joins two
# nets, so the taps move onto the pin nets again; their nets are routed again below
source $env(FLOW_DIR)/observation_taps.tcl
move_observation_taps

# the cases on scan_en and test_mode hide their nets' slew from the timer, so the repair that
# detailed placement makes with the cases lifted is made again on the routed parasitics, which
# sign-off reads (run r39: the inverse of test_mode at 342 ps against 320 ps at SS)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets at every new, resized or moved cell, and nets whose pins changed where a buffer went,
# lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set_thread_count $env(ROUTE_THREADS)
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $env(BUILD_DIR)/${stage}.drc.rpt \
    -verbose 1
drt::check_drc -output_file $env(BUILD_DIR)/${stage}.markers.rpt
puts "route: router violations [count_route_markers $env(BUILD_DIR)/${stage}.markers.rpt]"
set_thread_count $env(THREADS)
check_placement -verbose

if {[info procs after_stage] ne ""} {
    after_stage $stage
}
save_stage $stage

extract_for_timing $env(BUILD_DIR)/${stage}.spef
report_clock_trees $env(BUILD_DIR)/${stage}.tree.txt
report_slack_by_clock $env(BUILD_DIR)/${stage}.timing.txt
report_gating_checks $env(BUILD_DIR)/${stage}.gating.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD_DIR)/${stage}.drv.txt
if {[report_cells] > $env(SLVT_LIMIT)} {
    error "SLVT share above $env(SLVT_LIMIT)%"
}
report_clock_cells
