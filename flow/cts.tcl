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

# the dividers and the SRAMs come off their clock nets while the trees are built, so that none
# of them is balanced against the registers: the dividers go back on the root net ahead of the
# core tree and the SRAMs on the register tree; the forwarded clock buffers are hung by hand
set dividers [list [clock_cell u_div2] [clock_cell u_div4]]
foreach divider $dividers {
    [$divider findITerm CLK] disconnect
}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set domain ""
    dict for {clock net_of_clock} $domain_nets {
        if {$net eq $net_of_clock} { set domain $clock }
    }
    if {$domain eq ""} {
        error "SRAM [$inst getName] is clocked by [$net getName], no domain root"
    }
    lappend srams [list $inst $domain]
    $clock_pin disconnect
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

# each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of its domain's tree, at
# the registers' depth; its 25 fF clock pin on a register leaf net would slow that net's edges
# past the clock slew limit
set sram_buffers 0
foreach entry $srams {
    lassign $entry sram domain
    set clock_pin [$sram findITerm clk]
    set best ""
    set best_distance 1e30
    foreach net [tree_nets [dict get $domain_nets $domain]] {
        if {![has_registers $net]} continue
        foreach iterm [$net getITerms] {
            set gap [distance $clock_pin $iterm]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_[incr sram_buffers]]
    set leaf [odb::dbNet_create $block clknet_sram_$sram_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $clock_pin connect $leaf
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s beside leaf net %s, %.1f um from its nearest pin" [$sram getName] $domain \
        [$best getName] [expr {$best_distance / double($dbu)}]]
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

# port budgets follow the tree from here on
set ::clock_tree_built 1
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
    foreach net [tree_nets [mux_net $domain]] {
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
set means [shift_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {domain mean} $means {
    set mux [[$block findInst u_clock_reset.[dict get $clock_muxes $domain].u_cell] findITerm Y]
    lassign [[$mux getInst] getLocation] x y
    set step 0.0
    set added 0
    while {$target - $mean > $step / 2 && $added < $env(CTS_DELAY_LIMIT)} {
        set net [$mux getNet]
        insert_buffer -buffer_cell $env(CTS_DELAY_BUFFER) -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay
        hang_dividers
        estimate_parasitics -placement
        set before $mean
        set mean [dict get [shift_means] $domain]
        set step [expr {$mean - $before}]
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

# clock cells stay as built
foreach clock {clk_core clk_bb clk_out} {
    foreach net [tree_nets [mux_net $clock]] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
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

repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
foreach {buffer domain port} $forwarded_clocks {
    $buffer setPlacementStatus FIRM
}

estimate_parasitics -placement
report_clock_trees $env(BUILD_DIR)/8_cts.tree.txt
report_slack_by_clock $env(BUILD_DIR)/8_cts.timing.txt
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

save_stage 8_cts
