source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
read_db $env(ECO_START)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
add_shift_mode

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
lassign [split $env(SIGNAL_LAYERS) -] bottom_layer top_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $env(ECO_DIR)/eco.cells.txt w]

# state of release 1.0, to find the nets whose pins change
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# the router follows every change from here on, so that only changed nets are routed again
global_route -start_incremental

# registers by their RTL name, without the suffix that synthesis gives the cell and without
# the escapes that the database keeps in front of brackets
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set at [string first "\$" $name]
    if {$at > 0} {
        dict set registers [string range $name 0 [expr {$at - 1}]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    $iterm getNet
}

# a register's inverted output; every register of the design has only QN
proc inverted {name} {
    pin_net [register $name] QN
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# the gate of release 1.0 whose inputs are exactly the given nets
proc gate_of {master_pattern nets} {
    set wanted [lsort [lmap net $nets {$net getName}]]
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        set inputs {}
        set output NULL
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
            if {[$pin isOutputSignal]} {
                set output [$pin getNet]
            } else {
                lappend inputs [[$pin getNet] getName]
            }
        }
        if {[lsort $inputs] eq $wanted} {
            lappend found $output
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] gates $master_pattern of [join $wanted {, }]"
    }
    lindex $found 0
}

# objects of release 1.0 that the change reads
set rtl_power {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend rtl_power [register u_pilot_loop.power\[$bit\]]
}
set error_valid_n [inverted u_pilot_loop.error_valid]
set soft_rst_bb_n [inverted u_axi_regs.soft_rst_bb]
set released [pin_net [$block findInst u_clock_reset.u_sync_bb.u_bypass.u_cell] Y]

# bb_track_rst is sync_bb | soft_rst_bb; release 1.0 forms its complement in one gate
set track_running [gate_of AND2* [list $soft_rst_bb_n $released]]
puts "eco: bb_track_rst complement is [$track_running getName]"

# cells and nets of the change
set new_cells {}
set new_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    lappend ::new_nets $net
    return $net
}

# a cell placed near a point, its pins given as pin net pairs
proc add_cell {master name near connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    # gates take a suffix, since a net of the same name may exist
    if {![$cell_master isSequential]} {
        append name _gate
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::new_cells [list $inst $near]
    return $inst
}

# the point midway between some instances
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [location $inst] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# flag: cleared by bb_track_rst, set by error_valid, one stage before the power register
set flag_d [new_net u_pilot_loop.power_loaded_d]
set flag_set_n [new_net u_pilot_loop.power_loaded_set_n]
set flag_n [new_net u_pilot_loop.power_loaded_n]
set flag [new_net u_pilot_loop.power_loaded]
set neighbour [register u_pilot_loop.error_valid]
set near_flag [location $neighbour]

# the flag joins error_valid's scan chain right after it, with its clock and scan enable
set successors {}
foreach iterm [$error_valid_n getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend successors $iterm
    }
}
if {[llength $successors] != 1} {
    error "eco: error_valid drives [llength $successors] scan inputs"
}
set successor [lindex $successors 0]
$successor disconnect
$successor connect $flag_n
puts "eco: power_loaded follows error_valid on its chain, before [[$successor getInst] getName]"
add_cell SDFHx1_ASAP7_75t_R u_pilot_loop.power_loaded\$_SDFFE_PP0P_ $near_flag \
    [list CLK [pin_net $neighbour CLK] D $flag_d QN $flag_n SE [pin_net $neighbour SE] SI $error_valid_n]
add_cell NAND2x1_ASAP7_75t_R u_pilot_loop.power_loaded_set $near_flag \
    [list A $flag_n B $error_valid_n Y $flag_set_n]
add_cell AND2x2_ASAP7_75t_R u_pilot_loop.power_loaded_next $near_flag \
    [list A $flag_set_n B $track_running Y $flag_d]
add_cell INVx1_ASAP7_75t_R u_pilot_loop.power_loaded_out $near_flag [list A $flag_n Y $flag]

# the stitch stage's chain listing, with the flag after error_valid and the rest of its chain
# one position later, for the scan shift check of the ECO netlist
set listing_in [open $env(ECO_SCAN_CHAINS)]
set listing_out [open $env(ECO_DIR)/scan_chains.txt w]
set flag_chain none
set listed 0
while {[gets $listing_in line] >= 0} {
    lassign [split $line \t] chain position instance clock
    if {$chain eq $flag_chain} {
        set line [join [list $chain [expr {$position + 1}] $instance $clock] \t]
    }
    puts $listing_out $line
    if {[string map {\\ {}} $instance] eq [string map {\\ {}} [$neighbour getName]]} {
        puts $listing_out [join [list $chain [expr {$position + 1}] u_pilot_loop.power_loaded\$_SDFFE_PP0P_ $clock] \t]
        set flag_chain $chain
        incr listed
    }
}
close $listing_in
close $listing_out
if {$listed != 1} {
    error "eco: error_valid is listed $listed times in $env(ECO_SCAN_CHAINS)"
}
puts "eco: power_loaded listed in chain $flag_chain"

# power in true polarity, one inverter beside each power register
set power {}
for {set bit 0} {$bit < 32} {incr bit} {
    set source [lindex $rtl_power $bit]
    set net [new_net u_pilot_loop.pilot_power_$bit]
    add_cell INVx1_ASAP7_75t_R u_pilot_loop.pilot_power_$bit [location $source] [list A [pin_net $source QN] Y $net]
    lappend power $net
}

# address 0x03C: bits 11:6 and 1:0 clear, bits 5:2 set, from the inverted register outputs
proc address_hit {prefix address held_nets} {
    set bits {}
    set insts {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend bits [inverted u_axi_regs.$address\[$bit\]]
        lappend insts [register u_axi_regs.$address\[$bit\]]
    }
    set near [centre $insts]
    set high_clear [new_net u_axi_regs.${prefix}_high_clear]
    set low_clear [new_net u_axi_regs.${prefix}_low_clear]
    set middle_missing [new_net u_axi_regs.${prefix}_middle_missing]
    set clear_n [new_net u_axi_regs.${prefix}_clear_n]
    set hit [new_net u_axi_regs.${prefix}_hit]
    add_cell AND4x1_ASAP7_75t_R u_axi_regs.${prefix}_high $near \
        [list A [lindex $bits 11] B [lindex $bits 10] C [lindex $bits 9] D [lindex $bits 8] Y $high_clear]
    add_cell AND4x1_ASAP7_75t_R u_axi_regs.${prefix}_low $near \
        [list A [lindex $bits 7] B [lindex $bits 6] C [lindex $bits 1] D [lindex $bits 0] Y $low_clear]
    add_cell OR4x1_ASAP7_75t_R u_axi_regs.${prefix}_middle $near \
        [list A [lindex $bits 5] B [lindex $bits 4] C [lindex $bits 3] D [lindex $bits 2] Y $middle_missing]
    add_cell NAND2x1_ASAP7_75t_R u_axi_regs.${prefix}_clear $near \
        [list A $high_clear B $low_clear Y $clear_n]
    set connections [list A $clear_n B $middle_missing]
    if {[llength $held_nets] == 1} {
        lappend connections C [lindex $held_nets 0]
        add_cell NOR3x1_ASAP7_75t_R u_axi_regs.${prefix}_hit $near [concat $connections Y $hit]
    } else {
        set idle [new_net u_axi_regs.${prefix}_idle]
        add_cell OR2x2_ASAP7_75t_R u_axi_regs.${prefix}_idle $near [list A [lindex $held_nets 0] B [lindex $held_nets 1] Y $idle]
        add_cell NOR3x1_ASAP7_75t_R u_axi_regs.${prefix}_hit $near [concat $connections C $idle Y $hit]
    }
    return [list $hit $near]
}

# a register's next state ANDed with a new term, between its old driver and its D pin
proc insert_before_d {register_name master pin_pairs name} {
    set inst [register $register_name]
    set d_pin [$inst findITerm D]
    set old [$d_pin getNet]
    $d_pin disconnect
    set next [new_net ${name}_d]
    $d_pin connect $next
    add_cell $master $name [location $inst] [concat $pin_pairs [list $old] Y $next]
}

# read of 0x03C: response OKAY in place of SLVERR
lassign [address_hit read_pilot ar_address [list [inverted u_axi_regs.ar_held]]] read_hit read_near
set read_miss [new_net u_axi_regs.read_pilot_miss]
add_cell INVx1_ASAP7_75t_R u_axi_regs.read_pilot_miss $read_near [list A $read_hit Y $read_miss]
insert_before_d u_axi_regs.rresp_q\[1\] AND2x2_ASAP7_75t_R [list A $read_miss B] u_axi_regs.read_pilot_response

# write of 0x03C: ignored with OKAY in place of SLVERR
lassign [address_hit write_pilot aw_address [list [inverted u_axi_regs.aw_held] [inverted u_axi_regs.w_held]]] \
    write_hit write_near
set write_miss [new_net u_axi_regs.write_pilot_miss]
add_cell INVx1_ASAP7_75t_R u_axi_regs.write_pilot_miss $write_near [list A $write_hit Y $write_miss]
insert_before_d u_axi_regs.bresp_q\[1\] AND2x2_ASAP7_75t_R [list A $write_miss B] u_axi_regs.write_pilot_response

# read data: the coefficient word's second cycle (READ_FIRST = 2'b10) keeps priority, and the
# value is masked to 0 until a dump has reached the power register since bb_track_rst
set state_low [new_net u_axi_regs.read_pilot_state_low]
set not_first [new_net u_axi_regs.read_pilot_not_first]
set select [new_net u_axi_regs.read_pilot_select]
add_cell INVx1_ASAP7_75t_R u_axi_regs.read_pilot_state_low $read_near \
    [list A [inverted u_axi_regs.read_state\[0\]] Y $state_low]
add_cell OR2x2_ASAP7_75t_R u_axi_regs.read_pilot_not_first $read_near \
    [list A [inverted u_axi_regs.read_state\[1\]] B $state_low Y $not_first]
add_cell AND4x2_ASAP7_75t_R u_axi_regs.read_pilot_select $read_near \
    [list A $read_hit B $not_first C $flag D $track_running Y $select]

# the select reaches the 32 data bits through two buffers, each serving the nearer half
set data_registers {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend data_registers [list $bit [lindex [location [register u_axi_regs.rdata_q\[$bit\]]] 0]]
}
set by_x [lsort -integer -index 1 $data_registers]
foreach half {0 1} {
    set bits [lmap item [lrange $by_x [expr {16 * $half}] [expr {16 * $half + 15}]] {lindex $item 0}]
    set branch [new_net u_axi_regs.read_pilot_select_$half]
    add_cell BUFx4_ASAP7_75t_R u_axi_regs.read_pilot_select_$half \
        [centre [lmap bit $bits {register u_axi_regs.rdata_q\[$bit\]}]] [list A $select Y $branch]
    foreach bit $bits {
        insert_before_d u_axi_regs.rdata_q\[$bit\] AO21x1_ASAP7_75t_R \
            [list A1 $branch A2 [lindex $power $bit] B] u_axi_regs.read_pilot_data_$bit
    }
}
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# placement: each new cell goes to the nearest run of sites that holds only filler or decap
# cells, and those are removed; every cell of release 1.0 stays where it is
proc is_fill {master} {
    expr {[$master isFiller] || [string match DECAP* [$master getName]]}
}

set row_height 0
set segments {}
foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x0 y0
    set x1 [expr {$x0 + [$row getSiteCount] * [$row getSpacing]}]
    lappend segments [list $y0 $x0 $x1 [$row getOrient]]
}

set blocked {}
set fill_at {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[is_fill [$inst getMaster]]} {
        dict lappend fill_at [$box yMin] [list $x0 $x1 $inst]
        continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend blocked $y [list $x0 $x1]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}

# leftmost site-aligned x of a free run of the width within one row segment, nearest to x
proc free_spot {segment width x} {
    lassign $segment y x0 x1
    set taken {}
    if {[dict exists $::blocked $y]} {
        set taken [lsort -integer -index 0 [dict get $::blocked $y]]
    }
    set best ""
    set start $x0
    foreach interval [concat $taken [list [list $x1 $x1]]] {
        lassign $interval low high
        set end [expr {min($low, $x1)}]
        if {$end - $start >= $width} {
            set want [expr {min(max($x, $start), $end - $width)}]
            set want [expr {$x0 + (($want - $x0) / $::site_width) * $::site_width}]
            if {$want < $start} {
                incr want $::site_width
            }
            if {$want + $width <= $end && ($best eq "" || abs($want - $x) < abs($best - $x))} {
                set best $want
            }
        }
        set start [expr {max($start, $high)}]
    }
    return $best
}

set removed 0
foreach item $new_cells {
    lassign $item inst near
    lassign $near x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach segment $segments {
        set row_y [lindex $segment 0]
        if {abs($row_y - $y) > 40 * $row_height} continue
        set spot [free_spot $segment $width $x]
        if {$spot eq ""} continue
        set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $spot $segment]
        }
    }
    if {$best eq ""} {
        error "eco: no free sites near [$inst getName]"
    }
    lassign $best cost spot segment
    lassign $segment row_y x0 x1 orient
    set right [expr {$spot + $width}]
    set kept {}
    if {[dict exists $fill_at $row_y]} {
        foreach fill [dict get $fill_at $row_y] {
            lassign $fill low high fill_inst
            if {$low < $right && $high > $spot} {
                puts $report "removed [$fill_inst getName] [[$fill_inst getMaster] getName]"
                odb::dbInst_destroy $fill_inst
                incr removed
            } else {
                lappend kept $fill
            }
        }
        dict set fill_at $row_y $kept
    }
    $inst setOrient $orient
    $inst setLocation $spot $row_y
    $inst setPlacementStatus PLACED
    dict lappend blocked $row_y [list $spot $right]
    puts $report [format "added %s %s at %.3f %.3f, %.2f um from its load" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($spot) / $dbu}] [expr {double($row_y) / $dbu}] \
        [expr {double($cost) / $dbu}]]
}
puts "eco: $removed filler and decap cells removed"
check_placement -verbose

# routing of the nets whose pins changed; every other net keeps its wires
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    puts $report "rerouted $name"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set_thread_count $env(ROUTE_THREADS)
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $env(ECO_DIR)/eco.drc.rpt \
    -verbose 1
set_thread_count $env(THREADS)
set antennas [check_antennas -report_file $env(ECO_DIR)/eco.antenna.txt]
puts "route: antenna violations $antennas"

# fill again the sites that the new cells left free
filler_placement $env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $env(ECO_DIR)/eco.markers.rpt
puts "route: router violations with fill [count_route_markers $env(ECO_DIR)/eco.markers.rpt]"
close $report
report_cells

# the database and DEF go out before extraction, which drops the router's patches
write_db $env(ECO_DIR)/12_final.odb
write_def $env(ECO_DIR)/final.def
write_verilog $env(ECO_DIR)/final.v

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $timing_corners {
    write_spef $env(ECO_DIR)/final_$corner.spef
}
read_spef $env(ECO_DIR)/final_[lindex $timing_corners 0].spef
report_clock_trees $env(ECO_DIR)/eco.tree.txt
report_slack_by_clock $env(ECO_DIR)/eco.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(ECO_DIR)/eco.drv.txt

# the paths that the change touched end at a register input on a rerouted net; each one is
# timed at both corners in both modes, and the stage stops on a negative slack
set endpoints {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend endpoints [get_pins [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
        }
    }
}
puts "eco: [llength $endpoints] register inputs on rerouted nets"
set paths [open $env(ECO_DIR)/eco.paths.txt w]
set negative 0
dict for {scene mode} $scene_modes {
    set_mode $mode
    foreach check {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $check -scenes $scene -to $endpoints -group_path_count 100000 \
            -endpoint_path_count 1] {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            error "eco: no $check path in $scene ends at a rerouted register input"
        }
        set slack [sta::time_sta_ui [$worst slack]]
        set line [format "eco: %-3s %-8s worst slack %7.1f ps at %s" $check $scene $slack \
            [get_full_name [$worst endpoint]]]
        puts $line
        puts $paths $line
        if {$slack < 0} {
            incr negative
        }
    }
}
set_mode $main_mode
close $paths
if {$negative} {
    error "eco: $negative scenes with a negative slack on the touched paths"
}
