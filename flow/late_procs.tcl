# arrival of a clock at a pin in one scene, midway between early and late, as the port budgets take it
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc is_clock_gate {master} {
    string match ICG* [$master getName]
}

# nets of a clock tree, from the net at its mux output down through the tree's buffers and,
# unless told otherwise, through the clock gates
proc tree_nets {root {through_gates 1}} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {![regexp {^(BUF|INV)} [$master getName]] && !($through_gates && [is_clock_gate $master])} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc has_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![is_clock_gate $master]} {
            return 1
        }
    }
    return 0
}

# gated clock pins of the SRAM input observation registers, which the func constraints hold at 0
proc observation_gate_outputs {} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *u_observation.u_gate_observe.u_cell]
    get_pins -quiet -of_objects $gates -filter "name == GCLK"
}

proc is_observation_gate {inst} {
    string match *u_observation.u_gate_observe.u_cell [$inst getName]
}

# clock gates of the kit on a domain's tree
proc domain_gates {domain} {
    set gates {}
    foreach net [tree_nets [mux_net $domain]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_gate [[$iterm getInst] getMaster]]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    return $gates
}

# SRAM clock pins on a domain's tree, gated or not, as timer pins
proc domain_srams {domain} {
    set pins {}
    foreach net [tree_nets [mux_net $domain]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# SRAMs whose inputs come from a port by logic alone, so that they end port paths
proc port_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_name $pin] ne "clk"} { lappend inputs $pin }
        }
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[$start is_top_level_port] && [sta::pin_sim_logic_value $start] ni {0 1} && \
                ![llength [get_clocks -quiet [get_name $start]]]} {
                dict set found [$inst getName] [get_name $start]
            }
        }
    }
    return $found
}

# names of the register clock nets behind the clock gates of a domain
proc gated_nets {domain} {
    set nets {}
    foreach gate [domain_gates $domain] {
        set output [$gate findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        foreach net [tree_nets [$output getNet]] {
            dict set nets [$net getName] 1
        }
    }
    return $nets
}

# a leaf net drives registers or an SRAM
proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    has_registers $net
}

# the trees after the muxes of the clock and reset unit
set clock_muxes {clk_core u_core_mux clk_bb u_bb_mux clk_out u_out_mux}
proc mux_net {domain} {
    set mux [[ord::get_db_block] findInst u_clock_reset.[dict get $::clock_muxes $domain].u_cell]
    [$mux findITerm Y] getNet
}

# register clock pins of one clock, by the tree they hang on; SRAMs and dividers left out,
# as the port budgets count them
proc domain_registers {clock} {
    set domain_of {}
    foreach domain [dict keys $::clock_muxes] {
        foreach net [tree_nets [mux_net $domain]] {
            dict set domain_of [$net getName] $domain
        }
    }
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} continue
        if {[string match u_clock_reset.u_div* $name]} continue
        # observation registers have no clock in func, where their gates are held, and are
        # clocked in shift alone
        if {$clock ne "clk_scan" && [string match *.u_observation.* $name]} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $domain_of $net]} {
            dict lappend found [dict get $domain_of $net] $pin
        }
    }
    return $found
}

# register clock pins of every functional clock, by tree
proc domain_registers_all {} {
    set found {}
    foreach clock [dict keys $::clock_muxes] {
        dict for {domain pins} [domain_registers $clock] {
            dict lappend found $domain {*}$pins
        }
    }
    return $found
}

# {min max mean count} of the arrivals of a clock at some pins in one scene
proc arrival_spread {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

proc clock_insertion {clock scene} {
    set pins {}
    dict for {domain found} [domain_registers $clock] {
        lappend pins {*}$found
    }
    arrival_spread $pins $clock $scene
}

proc report_line {report line} {
    puts $line
    puts $report $line
}

proc spread_line {label scene spread} {
    lassign $spread least most mean count
    format "clock: %-8s %-8s insertion min %6.1f max %6.1f mean %6.1f ps  skew %5.1f ps  (%d registers)" \
        $label $scene $least $most $mean [expr {$most - $least}] $count
}

# every sink of some trees, registers behind gates and SRAM clock pins included, and the SRAMs'
# arrivals against the register mean
proc sink_lines {report label domains clock scene registers} {
    set srams {}
    set gated 0
    set gates 0
    foreach domain $domains {
        lappend srams {*}[domain_srams $domain]
        set behind [gated_nets $domain]
        incr gates [llength [domain_gates $domain]]
        foreach pin $registers {
            if {[dict exists $behind [get_full_name [get_nets -of_objects $pin]]]} { incr gated }
        }
    }
    set spread [arrival_spread [concat $registers $srams] $clock $scene]
    set mean [lindex [arrival_spread $registers $clock $scene] 2]
    if {![llength $spread] || $mean eq ""} {
        report_line $report "clock: $label $scene no sink reached"
        return
    }
    lassign $spread least most
    report_line $report [format "clock: %-8s %-8s every sink min %6.1f max %6.1f ps  skew %5.1f ps  (%d registers, %d behind %d gates, %d SRAMs)" \
        $label $scene $least $most [expr {$most - $least}] [llength $registers] $gated $gates [llength $srams]]
    foreach pin $srams {
        set time [clock_arrival $pin $clock $scene]
        if {$time eq ""} {
            report_line $report "clock: $label $scene SRAM [get_full_name $pin] not reached"
            continue
        }
        report_line $report [format "clock: %-8s %-8s SRAM %-40s %6.1f ps, lead %5.1f ps on the register mean" \
            $label $scene [get_full_name $pin] $time [expr {$mean - $time}]]
    }
}

# insertion delay, skew and offset between the domains per corner, and the forwarded clocks
# against their domain; in shift, the scan clock's spread over all registers and on each tree;
# skew over every sink, gated registers and SRAMs included
proc report_clock_trees {file} {
    set report [open $file w]
    dict for {scene mode} $::scene_modes {
        set_mode $mode
        if {$mode eq "shift"} {
            set registers [domain_registers clk_scan]
            set all {}
            dict for {domain pins} $registers {
                lappend all {*}$pins
            }
            report_line $report [spread_line clk_scan $scene [arrival_spread $all clk_scan $scene]]
            sink_lines $report clk_scan [dict keys $registers] clk_scan $scene $all
            dict for {domain pins} $registers {
                report_line $report [spread_line "  $domain" $scene [arrival_spread $pins clk_scan $scene]]
            }
            continue
        }
        set means {}
        if {![info exists slowest]} {
            set slowest 0.0
            set slowest_pin ""
            dict for {domain pins} [domain_registers_all] {
                foreach pin $pins {
                    set slew [get_property $pin slew_max]
                    if {$slew > $slowest} {
                        set slowest $slew
                        set slowest_pin [get_full_name $pin]
                    }
                }
            }
            report_line $report [format "clock: slowest register clock edge %.1f ps at %s, over the corners loaded" \
                $slowest $slowest_pin]
        }
        foreach clock [dict keys $::clock_muxes] {
            set spread [clock_insertion $clock $scene]
            if {![llength $spread]} {
                report_line $report "clock: $clock $scene no register reached"
                continue
            }
            dict set means $clock [lindex $spread 2]
            report_line $report [spread_line $clock $scene $spread]
            set registers {}
            dict for {domain pins} [domain_registers $clock] {
                lappend registers {*}$pins
            }
            sink_lines $report $clock $clock $clock $scene $registers
        }
        foreach clock {clk_bb clk_out} {
            if {[dict exists $means $clock] && [dict exists $means clk_core]} {
                report_line $report [format "clock: offset %s after clk_core %s %6.1f ps" $clock $scene \
                    [expr {[dict get $means $clock] - [dict get $means clk_core]}]]
            }
        }
        foreach {port clock} {axi_aclk clk_bb frm_clk clk_out} {
            set time [clock_arrival [get_ports $port] $port $scene]
            if {$time eq "" || ![dict exists $means $clock]} {
                report_line $report "clock: forwarded $port $scene not reached by $clock"
            } else {
                report_line $report [format "clock: forwarded %-8s %s port %6.1f ps, %s mean %6.1f ps, difference %6.1f ps" \
                    $port $scene $time $clock [dict get $means $clock] [expr {$time - [dict get $means $clock]}]]
            }
        }
    }
    set_mode $::main_mode
    puts $report ""
    close $report
    dict for {scene mode} $::scene_modes {
        set_mode $mode
        report_clock_skew -setup -scenes $scene -digits 1 >> $file
        report_clock_skew -hold -scenes $scene -digits 1 >> $file
    }
    set_mode $::main_mode
}

proc timing_line {check scene group paths} {
    set tns 0.0
    set failing 0
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
        if {[$path slack] < 0} {
            set tns [expr {$tns + [$path slack]}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return "timing: $check $scene $group no paths"
    }
    format "timing: %-5s %-8s %-9s WNS %8.1f ps  TNS %10.1f ps  failing %5d  worst %s -> %s" \
        $check $scene $group [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $tns] $failing \
        [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]
}

# worst and total slack per clock and over all ends; by default setup at the slow corner and hold
# at the fast one, in each mode loaded
proc report_slack_by_clock {file {checks {}}} {
    if {![llength $checks]} {
        dict for {scene mode} $::scene_modes {
            if {[string match *ss $scene]} { lappend checks max $scene }
            if {[string match *ff $scene]} { lappend checks min $scene }
        }
    }
    set report [open $file w]
    foreach {side scene} $checks {
        set_mode [dict get $::scene_modes $scene]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set all {}
        foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
            set paths [find_timing_paths -path_group $clock -path_delay $side -scene $scene \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            if {![llength $paths]} {
                set paths [find_timing_paths -path_group $clock -path_delay $side -scene $scene -group_path_count 1]
            }
            if {![llength $paths]} continue
            report_line $report [timing_line $check $scene $clock $paths]
        }
        set paths [find_timing_paths -path_delay $side -scene $scene \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        if {![llength $paths]} {
            set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 1]
        }
        report_line $report [timing_line $check $scene all $paths]
    }
    puts $report ""
    close $report
    foreach {side scene} $checks {
        set_mode [dict get $::scene_modes $scene]
        report_checks -path_delay $side -scene $scene -group_path_count 2 -format full_clock_expanded >> $file
    }
    set_mode $::main_mode
}

# clock gating checks at the enables of the kit's clock gates, setup and hold in every scene
# of the main mode
proc report_gating_checks {file} {
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
    set report [open $file w]
    if {![llength $enables]} {
        report_line $report "timing: gating no clock gates"
        close $report
        return
    }
    set checks {}
    dict for {scene mode} $::scene_modes {
        if {$mode ne $::main_mode} continue
        lappend checks max $scene min $scene
    }
    foreach {side scene} $checks {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -to $enables -path_delay $side -scene $scene \
            -group_path_count 100000 -endpoint_path_count 1]
        report_line $report [string map {"timing: " "timing: gating "} [timing_line $check $scene enables $paths]]
    }
    report_line $report "timing: gating checks at the enables of [llength $enables] clock gates"
    puts $report ""
    close $report
    foreach {side scene} $checks {
        report_checks -to $enables -path_delay $side -scene $scene -group_path_count 3 \
            -format full_clock_expanded >> $file
    }
}

# cells by threshold voltage, fill and taps left out; returns the SLVT share
proc report_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {L 0 R 0 SL 0}
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "cells: %d (LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%), utilization %.1f%% of %.1f um2" \
        $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt \
        [expr {100 * $area / $core_area}] $core_area]
    return $slvt
}

# markers in a report of the router's checker, one "violation type" entry each
proc count_route_markers {file} {
    if {![file exists $file]} {
        error "no report of the router's checker in $file"
    }
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match -nocase "*violation type*" $line]} { incr count }
    }
    close $channel
    return $count
}

# cells of the three trees, clock gates, muxes and forwarded clock buffers by threshold; returns
# the RVT count
proc report_clock_cells {} {
    set counts {L 0 R 0 SL 0}
    set seen {}
    foreach domain [dict keys $::clock_muxes] {
        foreach net [tree_nets [mux_net $domain]] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set cell [$inst getMaster]
                if {[dict exists $seen [$inst getName]] || [$cell isBlock] || \
                    ([$cell isSequential] && ![is_clock_gate $cell])} continue
                if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} continue
                dict set seen [$inst getName] 1
                if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
                    dict incr counts $vt
                }
            }
        }
    }
    foreach name {u_core_mux u_bb_mux u_out_mux u_div2 u_div4} {
        set master [[[[ord::get_db_block] findInst u_clock_reset.$name.u_cell] getMaster] getName]
        if {![dict exists $seen u_clock_reset.$name.u_cell] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    puts [format "clock: tree cells LVT %d, SLVT %d, RVT %d" [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
    return [dict get $counts R]
}

# parasitics of the routed wires for the timer, through a SPEF file as any reader takes them
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# hold cells that setup can't afford: those that hold repair added (hold*) on paths that fail setup
# in the scene are taken out, and the hold repair that follows puts back what these parasitics need;
# earlier stages size them on estimates (run r14: four cells, 132 ps at SS, with 38 ps of hold spare)
proc remove_hold_cells_on_failing_setup {scene} {
    set names {}
    foreach path [find_timing_paths -path_delay max -scene $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set name [get_full_name $inst]
            if {[string match hold* $name]} { dict set names $name 1 }
        }
    }
    set names [dict keys $names]
    puts "timing: [llength $names] hold cells on failing setup paths in $scene taken out"
    # remove_buffers with no names would take out every buffer
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

# chains of hold cells (hold*) in the database, each from its first cell to its last, following
# nets that feed only the next hold cell
proc hold_chains {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    set chains {}
    dict for {name inst} $cells {
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {[llength [$input getITerms]] == 2 && $driver ne "NULL" && [dict exists $cells [[$driver getInst] getName]]} continue
        set chain [list $name]
        while 1 {
            set loads [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {![dict exists $cells [$inst getName]]} break
            lappend chain [$inst getName]
        }
        lappend chains $chain
    }
    return $chains
}

# worst hold path through a pin in a scene with a rising or falling edge there, as {slack points}.
# In the main mode a path launched by a divided clock and captured by another clock is judged short
# by lag, because with both corners in one session the divided clock may take the slow corner's
# latency up to its divider at the fast one too. Nothing is returned for a pin on a path from or to
# a port, whose budget hangs on a register that this session may choose otherwise than a session
# of one corner: a first trial judged AXI input paths 6.7 ps better here than the final timing did.
proc hold_path_through {pin scene edge lag} {
    if {[llength [find_timing_paths -from [all_inputs -no_clocks] -through $pin -path_delay min -scene $scene]] || \
        [llength [find_timing_paths -through $pin -to [all_outputs] -path_delay min -scene $scene]]} {
        return {}
    }
    set path [lindex [find_timing_paths -${edge}_through $pin -path_delay min -scene $scene -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set slack [get_property $path slack]
    set launch [get_property $path startpoint_clock]
    if {[dict get $::scene_modes $scene] eq $::main_mode && $launch ne "" && \
        [get_property $launch is_generated] && [get_name $launch] ne [get_name [get_property $path endpoint_clock]]} {
        set slack [expr {$slack - $lag}]
    }
    list $slack [get_property $path points]
}

# hold cells that the routed parasitics show to be surplus: along each chain, cells are taken out
# from the endpoint's side while the worst hold path through the chain, at either edge, keeps more
# than the margin in every scene given. A cell counts with its delay and the wires on both sides of
# it on that path, since the wire that replaces them is timed only once routed. The first cell
# stays, so the launching pin keeps its load and no path off the chain slows; the chain's own paths
# only get faster.
proc remove_surplus_hold_cells {scenes margin lag} {
    set chains {}
    foreach chain [hold_chains] {
        if {[llength $chain] > 1} { lappend chains $chain }
    }
    set checks {}
    foreach scene $scenes {
        lappend checks [list $scene rise] [list $scene fall]
    }

    # spare slack over the margin and the delay of each cell, per scene and edge
    set budgets {}
    foreach check $checks {
        lassign $check scene edge
        set_mode [dict get $::scene_modes $scene]
        foreach chain $chains {
            set found [hold_path_through [get_pins [lindex $chain end]/Y] $scene $edge $lag]
            if {![llength $found]} continue
            lassign $found slack points
            set arrivals [lmap point $points {get_property $point arrival}]
            set delays {}
            set index 0
            foreach point $points {
                if {[regexp {^(hold[^/]*)/Y$} [get_full_name [get_property $point pin]] -> cell] && $index >= 2} {
                    dict set delays $cell [expr {[lindex $arrivals $index+1] - [lindex $arrivals $index-2]}]
                }
                incr index
            }
            dict set budgets $chain $check [list [expr {$slack - $margin}] $delays]
        }
    }
    set_mode $::main_mode

    set names {}
    set trimmed {}
    foreach chain $chains {
        if {![dict exists $budgets $chain] || [dict size [dict get $budgets $chain]] != [llength $checks]} continue
        set spare [dict map {check entry} [dict get $budgets $chain] {lindex $entry 0}]
        foreach cell [lreverse [lrange $chain 1 end]] {
            set fits 1
            dict for {check entry} [dict get $budgets $chain] {
                set delays [lindex $entry 1]
                if {![dict exists $delays $cell] || [dict get $spare $check] < [dict get $delays $cell]} { set fits 0 }
            }
            if {!$fits} continue
            dict for {check entry} [dict get $budgets $chain] {
                dict set spare $check [expr {[dict get $spare $check] - [dict get [lindex $entry 1] $cell]}]
            }
            lappend names $cell
            dict set trimmed [lindex $chain 0] 1
        }
    }
    puts "timing: [llength $names] surplus hold cells taken out of [dict size $trimmed] of [llength $chains] chains"
    # remove_buffers with no names would take out every buffer
    if {[llength $names]} {
        remove_buffers {*}$names
    }

    # the trimmed chains timed again: setup through them at the slow corner, and hold
    set slow [lindex $::timing_corners 0]
    set worst 1e30
    set under 0
    foreach head [dict keys $trimmed] {
        set path [lindex [find_timing_paths -through [get_pins $head/Y] -path_delay max -scene $slow -group_path_count 1] 0]
        if {$path eq ""} continue
        set worst [expr {min($worst, [get_property $path slack])}]
        if {[get_property $path slack] < $::env(SETUP_MARGIN)} { incr under }
    }
    if {[dict size $trimmed]} {
        puts [format "timing: trimmed chains in %s worst setup %.1f ps, %d under the margin" $slow $worst $under]
    }
    foreach scene $scenes {
        set_mode [dict get $::scene_modes $scene]
        set worst 1e30
        set under 0
        foreach head [dict keys $trimmed] {
            foreach edge {rise fall} {
                set found [hold_path_through [get_pins $head/Y] $scene $edge $lag]
                if {![llength $found]} continue
                set worst [expr {min($worst, [lindex $found 0])}]
                if {[lindex $found 0] < $margin} {
                    incr under
                    break
                }
            }
        }
        if {[dict size $trimmed]} {
            puts [format "timing: trimmed chains in %s worst hold %.1f ps, %d under the margin" $scene $worst $under]
        }
    }
    set_mode $::main_mode
    return [llength $names]
}
