source $env(FLOW_DIR)/setup.tcl
load_stage 6_1_spares
load_timing

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# a buffer at every port that switches; buffer_ports leaves out the inputs held by case analysis
# (test_mode and scan_en in func) and those whose loads are kept cells (scan_clk and rst_n), so
# these get one by insert_buffer at their pin
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_net {port} {
    [$::block findBTerm [get_name $port]] getNet
}
proc drives_one_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getMaster] }
    }
    expr {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]}
}
proc driven_by_buffer {net} {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}
}

set inserted 0
foreach port [get_ports $env(PORT_BUFFER_INPUTS)] {
    set net [port_net $port]
    if {$net eq "NULL" || [drives_one_buffer $net]} continue
    set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$box xCenter])) / double($dbu)}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yCenter])) / double($dbu)}]
    insert_buffer -buffer_cell $env(PORT_BUFFER_CELL) -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name [get_name $port]_buffered
    incr inserted
}

set bare {}
foreach port [all_inputs -no_clocks] {
    set net [port_net $port]
    if {$net ne "NULL" && ![drives_one_buffer $net]} { lappend bare [get_name $port] }
}
foreach port [all_outputs] {
    set net [port_net $port]
    if {$net ne "NULL" && ![driven_by_buffer $net]} { lappend bare [get_name $port] }
}
puts "place: $inserted port buffers inserted by net, [llength $bare] ports without one $bare"

# scan_en and test_mode are held by case analysis, so the timer gives their nets no slew and repair
# would leave them; the cases are lifted for the repair, with a margin for the extracted wires.
# Sign-off checks the slew on these nets all the same.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# port buffers stay beside their pins from here on, because the timing repairs of the later
# stages would otherwise pull them toward their logic
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
}
puts "place: $held port buffers held in place"

# timing at the slow corner with placement parasitics, by capture clock
estimate_parasitics -placement
set report [open $env(BUILD_DIR)/7_detail_place.timing.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    set count 0
    foreach path $failing {
        if {[$path slack] < 0} {
            set tns [expr {$tns + [$path slack]}]
            incr count
        }
    }
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
        puts "timing: $clock no setup paths"
        continue
    }
    set path [lindex $worst 0]
    set cells {}
    foreach pin [[$path path] pins] {
        if {![$pin is_top_level_port]} {
            set cell [get_name [$pin instance]]
            if {$cell ni $cells} { lappend cells $cell }
        }
    }
    set depth [expr {max(0, [llength $cells] - 2)}]
    set line [format "timing: %-9s WNS %8.1f ps  TNS %10.1f ps  failing %5d  worst %s -> %s, %d cells of logic" \
        $clock [sta::time_sta_ui [$path slack]] [sta::time_sta_ui $tns] $count \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] $depth]
    puts $line
    puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $env(BUILD_DIR)/7_detail_place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD_DIR)/7_detail_place.drv.txt
report_design_area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} { incr cells }
}
puts [format "utilization: %.1f%% of a %.1f um2 core (%d cells, macros and taps %.1f um2)" \
    [expr {100 * $cell_area / $core_area}] $core_area $cells $cell_area]

save_stage 7_detail_place
