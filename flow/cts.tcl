source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 7_detail_place
load_timing

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use $env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_cell {name} {
    set inst [$::block findInst u_clock_reset.$name.u_cell]
    if {$inst eq "NULL"} {
        error "clock cell u_clock_reset.$name.u_cell not found"
    }
    return $inst
}
proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# the floorplan may leave the clock cells and SRAMs dont_touch, which locks their pins, so they
# are released for the edits below and held again once the trees stand
set released {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ([[$inst getMaster] isBlock] || [string match u_clock_reset.* [$inst getName]])} {
        $inst setDoNotTouch 0
        lappend released $inst
    }
}

# clock cells on their low threshold masters, kept as they are from here on
foreach name {u_core_mux u_bb_mux u_out_mux u_div2 u_div4 u_axi_aclk_buffer u_frm_clk_buffer} {
    set inst [clock_cell $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        set fast [$db findMaster ${stem}$env(CLOCK_CELL_VT)]
        $inst swapMaster $fast
        puts "clock: $name from $master to [$fast getName]"
    }
}

set core_mux [clock_cell u_core_mux]
set domain_nets [dict create \
    clk_core [pin_net $core_mux Y] \
    clk_bb [pin_net [clock_cell u_bb_mux] Y] \
    clk_out [pin_net [clock_cell u_out_mux] Y]]

proc domain_of_net {net} {
    dict for {clock net_of_clock} $::domain_nets {
        if {$net eq $net_of_clock} { return $clock }
    }
    return ""
}

# the dividers and the SRAMs' clock gates come off their clock nets while the trees are built,
# so that none of them is balanced against the registers: the dividers go back on the root net
# ahead of the core tree and the SRAM gates on the register tree; the forwarded clock buffers are
# hung by hand
set dividers [list [clock_cell u_div2] [clock_cell u_div4]]
foreach divider $dividers {
    [$divider findITerm CLK] disconnect
}
set srams {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    set gate [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$gate eq "" || ![is_clock_gate [$gate getMaster]] || [llength [$net getITerms]] != 2} {
        error "SRAM [$inst getName] is clocked by [$net getName], not by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    set domain [domain_of_net [$gate_clock getNet]]
    if {$domain eq ""} {
        error "the clock gate [$gate getName] of SRAM [$inst getName] is clocked by [[$gate_clock getNet] getName], no domain root"
    }
    lappend srams [list $inst $domain $gate]
    lappend macro_gates $gate
    $gate_clock disconnect
}
set forwarded_clocks [list [clock_cell u_axi_aclk_buffer] clk_bb axi_aclk [clock_cell u_frm_clk_buffer] clk_out frm_clk]
foreach {buffer domain port} $forwarded_clocks {
    [$buffer findITerm A] disconnect
}

# the tool's own limits of skew and slew, where it has them, come from the hooks
set tree_options {}
if {[info procs clock_tree_options] ne ""} {
    set tree_options [clock_tree_options]
}
# the func case on the observation gates would keep the tree builder from their registers, which
# shift times, so it is lifted while the trees are built and comes back with the constraints below
set observation_clocks [observation_gate_outputs]
if {[llength $observation_clocks]} {
    unset_case_analysis $observation_clocks
}
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $env(CTS_BUFFERS) \
    -root_buf $env(CTS_ROOT_BUFFER) \
    -apply_ndr none \
    {*}$tree_options

proc distance {iterm_a iterm_b} {
    lassign [$iterm_a getAvgXY] found_a xa ya
    lassign [$iterm_b getAvgXY] found_b xb yb
    if {!$found_a} { lassign [[$iterm_a getInst] getLocation] xa ya }
    if {!$found_b} { lassign [[$iterm_b getInst] getLocation] xb yb }
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

# dividers back on the core mux's net
proc hang_dividers {} {
    foreach divider $::dividers {
        set clock_pin [$divider findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect [mux_net clk_core]
    }
}
hang_dividers

set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a sample of at most CTS_SAMPLE_PINS of some pins, evenly spread over the list
proc sample {pins} {
    set step [expr {max(1, [llength $pins] / $::env(CTS_SAMPLE_PINS))}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend picked [lindex $pins $index]
    }
    return $picked
}

# mean arrival at some pins in each corner
proc corner_means {pins domain} {
    set means {}
    foreach corner $::timing_corners {
        dict set means $corner [lindex [arrival_spread $pins $domain $corner] 2]
    }
    return $means
}

# nets of a domain's ungated tree from a net up to the root, through the buffers that drive them
proc tree_ancestors {net} {
    set chain [list $net]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend chain $net
    }
    return $chain
}

# a clock driver's input goes on the ungated tree net, with the master, that brings the mean
# arrival at its sinks nearest a target offset from the domain's register mean at the slow corner.
# The candidates are the nets nearest the driver and, when climbing, every net above them up to
# the root, since the levels of the tree set the coarse steps and the nets of one level the fine
# ones. A net high in the tree reaches far, and the wire to the driver delays all below it, so
# each picosecond that the register mean grows counts CTS_GROWTH_WEIGHT times against a candidate.
# A driver whose sinks are held to a bar at every corner (every = 1) is judged by its worst corner.
# With climb set to "stay", only the net that the driver hangs on is tried.
proc hang_driver {input masters sinks domain target climb trials {every 0}} {
    set inst [$input getInst]
    set old [$input getNet]
    set nearest {}
    foreach net [tree_nets [dict get $::domain_nets $domain] 0] {
        set gap 1e30
        foreach iterm [$net getITerms] {
            if {$iterm ne $input} { set gap [expr {min($gap, [distance $input $iterm])}] }
        }
        lappend nearest [list $gap $net]
    }
    set candidates {}
    if {$old ne "NULL"} {
        dict set candidates [$old getName] $old
    }
    if {$climb eq "stay"} {
        set nearest {}
    }
    foreach item [lrange [lsort -real -index 0 $nearest] 0 $::env(CTS_TAP_NEAREST)-1] {
        set nets [lindex $item 1]
        if {$climb} {
            set nets [tree_ancestors $nets]
        }
        foreach net $nets {
            dict set candidates [$net getName] $net
        }
    }
    set reference [dict get $::register_samples $domain]
    set first [lindex $::timing_corners 0]
    set sinks [sample $sinks]
    if {$old eq "NULL"} {
        set before [corner_means $reference $domain]
    } else {
        $input disconnect
        estimate_parasitics -placement
        set before [corner_means $reference $domain]
    }
    set best {}
    set best_error 1e30
    dict for {name net} $candidates {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        foreach master $masters {
            $inst swapMaster [$::db findMaster $master]
            estimate_parasitics -placement
            set means [corner_means $reference $domain]
            set arrivals [corner_means $sinks $domain]
            set offsets {}
            foreach corner $::timing_corners {
                set arrival [dict get $arrivals $corner]
                dict set offsets $corner [expr {$arrival eq "" ? 1e30 : $arrival - [dict get $means $corner]}]
            }
            set growth [expr {max(0.0, [dict get $means $first] - [dict get $before $first])}]
            set miss [expr {abs([dict get $offsets $first] - $target)}]
            if {$every} {
                foreach corner $::timing_corners {
                    set miss [expr {max($miss, abs([dict get $offsets $corner] - $target))}]
                }
            }
            set error [expr {$miss + $::env(CTS_GROWTH_WEIGHT) * $growth}]
            puts $trials [format "%s %s %s error %.1f growth %.1f offsets%s" [$inst getName] $name $master \
                $error $growth [offsets_text $offsets]]
            if {$error < $best_error} {
                set best [list $net $master $offsets $growth]
                set best_error $error
            }
        }
    }
    lassign $best net master
    $input disconnect
    $input connect $net
    $inst swapMaster [$::db findMaster $master]
    return $best
}

proc offsets_text {offsets} {
    set text ""
    dict for {corner offset} $offsets {
        append text [format " %s %+.1f" $corner $offset]
    }
    return $text
}

set register_samples {}
dict for {domain pins} [domain_registers_all] {
    dict set register_samples $domain [sample $pins]
}
set trials [open $env(BUILD_DIR)/8_cts.taps.txt w]

# each SRAM's gate goes beside its clock pin, in the place of a leaf buffer, and on the tree net
# and in the size that bring the SRAM nearest its planned lead on the register mean at the slow
# corner. A lead saves hold cells on the SRAM's inputs and costs their setup; it is bounded by the
# skew limit over every sink, and for an SRAM that ends port paths by the port skew bar, which
# holds at every corner, so such an SRAM's driver is judged by its worst corner. At the
# registers' depth the RTL's gate, slow on the 25 fF clock pin, would make the SRAM lag by some
# 90 ps at SS, so the stronger sizes are tried as well.
set port_srams [port_srams]

# the sizes of SRAM_GATE_CELLS choose the net, and on that net the gate then takes whichever size
# and threshold of the kit's clock gate brings the SRAM nearest its lead. Given every size to choose
# the net, the second carrier's history gate moved up to a trunk net for its 50 ps; the load there
# delayed the core registers below it, which cost the ADC inputs 3.4 ps of setup and added 418 hold
# cells at the staged coefficients against 184 saved at the SRAM inputs.
set gate_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set use [is_clock_gate $master]
        foreach pattern $env(DONT_USE) {
            if {[string match $pattern [$master getName]]} { set use 0 }
        }
        if {$use} { lappend gate_masters [$master getName] }
    }
}

foreach entry $srams {
    lassign $entry sram domain gate
    set clock_pin [$sram findITerm clk]
    [$clock_pin getNet] setSigType CLOCK
    lassign [$clock_pin getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set name [$sram getName]
    set every 0
    if {[dict exists $port_srams $name]} {
        set lead $env(SRAM_PORT_LEAD)
        set every 1
    } elseif {$domain eq "clk_core"} {
        set lead $env(SRAM_CORE_LEAD)
    } else {
        set lead $env(SRAM_LEAD)
    }
    hang_driver [$gate findITerm CLK] $env(SRAM_GATE_CELLS) [list [get_pins $name/clk]] $domain -$lead 1 $trials $every
    lassign [hang_driver [$gate findITerm CLK] $gate_masters [list [get_pins $name/clk]] $domain -$lead stay $trials $every] \
        net master offsets growth
    puts [format "clock: SRAM %s on %s by %s (%s) on net %s, aim -%s ps,%s ps, register mean %+.1f ps" $name $domain \
        [$gate getName] $master [$net getName] $lead [offsets_text $offsets] $growth]
}

# the tree builder balances gated branches against the free ones only coarsely, so a gate whose
# registers' mean lies too far from its domain's, once the SRAMs hang on the tree, is hung on the
# nearby net of the tree that brings it nearest; nets higher up would carry the long wire to the
# gate and delay all below them
set moved 0
foreach domain [dict keys $clock_muxes] {
    set pins_on {}
    foreach pin [dict get [domain_registers $domain] $domain] {
        dict lappend pins_on [get_full_name [get_nets -of_objects $pin]] $pin
    }
    foreach gate [domain_gates $domain] {
        if {[lsearch -exact $macro_gates $gate] >= 0} continue
        # held in func, so their registers have no arrival there to set an offset by
        if {[is_observation_gate $gate]} continue
        set pins {}
        foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
            if {[dict exists $pins_on [$net getName]]} { lappend pins {*}[dict get $pins_on [$net getName]] }
        }
        set first [lindex $timing_corners 0]
        set offset [expr {[dict get [corner_means [sample $pins] $domain] $first] - \
            [dict get [corner_means [dict get $register_samples $domain] $domain] $first]}]
        if {abs($offset) <= $env(GATE_OFFSET_LIMIT)} continue
        set input [$gate findITerm CLK]
        set before [[$input getNet] getName]
        lassign [hang_driver $input [list [[$gate getMaster] getName]] $pins $domain 0 0 $trials] net master offsets growth
        incr moved
        puts [format "clock: gate %s on %s from %s (%+.1f ps) to %s,%s ps" [$gate getName] $domain $before $offset \
            [$net getName] [offsets_text $offsets]]
    }
}
puts "clock: $moved gates hung anew"

# the ADC capture registers get a leaf of their own, hung so that it leads the core register mean
# by ADC_LEAD at the slow corner: their inputs need hold padding, which costs about 2.5 times as
# much at SS as at FF, so an earlier capture clock gains setup in whole hold cells
if {$env(ADC_LEAD) > 0} {
    set adc_pins {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match $env(ADC_CAPTURE_CELLS) [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lappend adc_pins $clock_pin
        dict set old_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
    }
    set adc_net [odb::dbNet_create $block adc_capture_clock]
    $adc_net setSigType CLOCK
    set adc_buffer [odb::dbInst_create $block [$db findMaster [lindex $env(ADC_CLOCK_BUFFERS) 0]] adc_capture_clock_buffer]
    [$adc_buffer findITerm Y] connect $adc_net
    set sum_x 0
    set sum_y 0
    foreach clock_pin $adc_pins {
        lassign [$clock_pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $clock_pin disconnect
        $clock_pin connect $adc_net
    }
    $adc_buffer setLocation [expr {$sum_x / [llength $adc_pins]}] [expr {$sum_y / [llength $adc_pins]}]
    $adc_buffer setPlacementStatus PLACED

    # a leaf left without sinks goes with its buffer
    dict for {name net} $old_nets {
        if {[llength [$net getITerms]] > 1} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
        odb::dbNet_destroy $net
    }
    set adc_sinks [lmap clock_pin $adc_pins {get_pins [[$clock_pin getInst] getName]/CLK}]
    lassign [hang_driver [$adc_buffer findITerm A] $env(ADC_CLOCK_BUFFERS) $adc_sinks clk_core -$env(ADC_LEAD) 1 $trials] \
        net master offsets growth
    puts [format "clock: ADC capture, %d registers, by %s on net %s, aim -%s ps,%s ps, register mean %+.1f ps" \
        [llength $adc_pins] $master [$net getName] $env(ADC_LEAD) [offsets_text $offsets] $growth]
}
close $trials

# port budgets follow the tree, the dividers included, from here on
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# ports are no tree sinks, so each forwarded clock buffer goes on the tree net, and takes the size,
# that brings its port nearest the domain's mean register arrival at every corner; its load delays
# the registers below that net, so their arrivals are read again in each trial
set trials [open $env(BUILD_DIR)/8_cts.forwarded.txt w]
foreach {buffer domain port} $forwarded_clocks {
    set input [$buffer findITerm A]
    set registers [dict get [domain_registers $domain] $domain]
    set pins_on {}
    foreach pin $registers {
        dict lappend pins_on [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set sums {}
    foreach corner $timing_corners {
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [clock_arrival $pin $domain $corner]}]
        }
        dict set sums $corner $sum
    }
    set candidates {}
    foreach net [tree_nets [mux_net $domain] 0] {
        set gap 1e30
        foreach iterm [$net getITerms] {
            set gap [expr {min($gap, [distance $input $iterm])}]
        }
        lappend candidates [list $gap $net]
    }
    set best {}
    set best_error 1e30
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $env(FORWARD_CANDIDATES)-1] {
        set net [lindex $candidate 1]
        set below {}
        foreach subnet [tree_nets $net] {
            if {[dict exists $pins_on [$subnet getName]]} {
                lappend below {*}[dict get $pins_on [$subnet getName]]
            }
        }
        set before {}
        foreach corner $timing_corners {
            set sum 0.0
            foreach pin $below {
                set sum [expr {$sum + [clock_arrival $pin $domain $corner]}]
            }
            dict set before $corner $sum
        }
        $input connect $net
        foreach master $env(FORWARD_BUFFERS) {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set error 0.0
            set line "$port [$net getName] $master"
            foreach corner $timing_corners {
                set sum [expr {[dict get $sums $corner] - [dict get $before $corner]}]
                foreach pin $below {
                    set sum [expr {$sum + [clock_arrival $pin $domain $corner]}]
                }
                set time [clock_arrival [get_ports $port] $port $corner]
                if {$time eq ""} {
                    set error 1e30
                    break
                }
                set gap [expr {$time - $sum / [llength $registers]}]
                set error [expr {max($error, abs($gap))}]
                append line [format " %s %.1f" $corner $gap]
            }
            puts $trials $line
            if {$error < $best_error} {
                set best [list $net $master]
                set best_error $error
            }
        }
        $input disconnect
    }
    lassign $best net master
    $input connect $net
    $buffer swapMaster [$db findMaster $master]

    # a wider master can overlap the next cell, so the buffer, held since placement, is
    # legalized once more below and held again after that
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s net %s by %s, port within %.1f ps of the mean" \
        $port $domain [$net getName] $master $best_error]
}
close $trials

# the builder balances each clock on its own, and the small output tree would arrive far ahead
# of the others in shift, where the scan clock enters all three muxes; delay buffers right after
# the shorter trees' muxes bring the trees to one latency, with the dividers kept ahead of them
proc shift_means {} {
    set_mode shift
    set means {}
    dict for {domain pins} [domain_registers clk_scan] {
        dict set means $domain [lindex [arrival_spread $pins clk_scan shift_ss] 2]
    }
    set_mode $::main_mode
    return $means
}
# the delay buffer that a mux drives, taken out again with its net
proc remove_delay_buffer {mux} {
    foreach iterm [[$mux getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match clock_delay* [$buffer getName]]} continue
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $buffer} continue
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        return
    }
    error "no delay buffer after [[$mux getInst] getName]"
}

# a buffer that would leave a tree further from the latest than before comes out again, since
# the whole gap lands on the crossing paths of shift, where the trees are meant to meet
set means [shift_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {domain mean} $means {
    set mux [[$block findInst u_clock_reset.[dict get $clock_muxes $domain].u_cell] findITerm Y]
    lassign [[$mux getInst] getLocation] x y
    set added 0
    while {$target - $mean > 0 && $added < $env(CTS_DELAY_LIMIT)} {
        set net [$mux getNet]
        insert_buffer -buffer_cell $env(CTS_DELAY_BUFFER) -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay
        hang_dividers
        estimate_parasitics -placement
        set before $mean
        set mean [dict get [shift_means] $domain]
        if {abs($target - $mean) > abs($target - $before)} {
            remove_delay_buffer $mux
            hang_dividers
            estimate_parasitics -placement
            set mean [dict get [shift_means] $domain]
            break
        }
        incr added
    }
    puts [format "clock: %s tree after its mux %d delay buffers, %.1f ps from the latest in shift" \
        $domain $added [expr {$target - $mean}]]
}
set root_net [mux_net clk_core]

# trunks get double spacing; the rule keeps the least width, because the router writes wider
# wires on this kit as tapers of the least width anyway
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach clock {clk_core clk_bb clk_out} {
    foreach net [tree_nets [mux_net $clock]] {
        if {[is_leaf_net $net] && $net ne $root_net} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
assign_ndr -ndr clock_trunk -net [[[$core_mux findITerm A1] getNet] getName]
puts "clock: [incr trunks] trunk nets on the rule clock_trunk"

# clock cells stay as built; the clock gates stay free for repair, which keeps their names
foreach clock {clk_core clk_bb clk_out} {
    foreach net [tree_nets [mux_net $clock]] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![is_clock_gate [[$driver getInst] getMaster]]} {
            [$driver getInst] setDoNotTouch 1
        }
    }
}
foreach name {u_core_mux u_bb_mux u_out_mux u_div2 u_div4 u_axi_aclk_buffer u_frm_clk_buffer} {
    [clock_cell $name] setDoNotTouch 1
}
foreach inst $released {
    $inst setDoNotTouch 1
}

estimate_parasitics -placement
report_clock_trees $env(BUILD_DIR)/8_cts.tree_before_repair.txt
report_slack_by_clock $env(BUILD_DIR)/8_cts.timing_before_repair.txt
report_gating_checks $env(BUILD_DIR)/8_cts.gating_before_repair.txt

repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
source $env(FLOW_DIR)/observation_taps.tcl
move_observation_taps
detailed_placement
check_placement -verbose
foreach {buffer domain port} $forwarded_clocks {
    $buffer setPlacementStatus FIRM
}

estimate_parasitics -placement
report_clock_trees $env(BUILD_DIR)/8_cts.tree.txt
report_slack_by_clock $env(BUILD_DIR)/8_cts.timing.txt
report_gating_checks $env(BUILD_DIR)/8_cts.gating.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD_DIR)/8_cts.drv.txt
if {[report_cells] > $env(SLVT_LIMIT)} {
    error "SLVT share above $env(SLVT_LIMIT)%"
}
if {[report_clock_cells] > 0} {
    error "the clock trees hold RVT cells"
}
if {[info procs after_stage] ne ""} {
    after_stage 8_cts
}

source $env(FLOW_DIR)/spare_count.tcl
check_spares 8_cts
save_stage 8_cts
