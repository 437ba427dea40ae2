source $env(FLOW_DIR)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

read_verilog $env(SYNTH_NETLIST)
link_design $env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock muxes, divider registers, forwarded clock buffers and synchronizers keep the
# cells and thresholds that the RTL instantiates, because repair would resize them
foreach pattern $env(CLOCK_CELLS) {
    set_dont_touch [get_cells $pattern]
}

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core from the utilization, outline twice as wide as tall
set row_height 0.27
set margin 0.54
set utilization [expr {$env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-2 * $margin + sqrt(4 * $margin * $margin + 8 * $core_target)) / 4}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %.0f%% of the synthesized area gives a die %.3f um tall" \
    [expr {$utilization * 100}] $die_height]

# the outline was fixed at RTL freeze, so a later netlist keeps it
if {$env(FROZEN_DIE_HEIGHT) ne ""} {
    set die_height $env(FROZEN_DIE_HEIGHT)
    set core_height [expr {$die_height - 2 * $margin}]
}
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d), utilization %.0f%%" \
    $cell_area $macro_area [llength $macros] [expr {$utilization * 100}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_middle [expr {$die_width / 2}]

# macros by instance path
proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / $::dbu}
}
proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / $::dbu}
}

# place_macro puts a macro on the 48 nm grid of its M4 pins, so one flush with the north
# edge starts from the grid line below, to stay inside the core
proc north_y {inst} {
    set pitch 0.048
    expr {floor(($::core_top - [macro_height $inst]) / $pitch) * $pitch}
}

set channel $env(MACRO_CHANNEL)
set halo $env(MACRO_HALO)

# search memories: one row on the south edge, buffer pairs facing a shared channel,
# the twiddle memory last with its pins toward the FFT logic
set buffers [find_macro u_search*u_buffer*]
set twiddle [find_macro u_search*u_twiddle*]
set x $core_left
set channels {}
foreach {west east} $buffers {
    place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + [macro_width $west]}]
    lappend channels [list $x $core_bottom [expr {$x + $channel}] [expr {$core_bottom + [macro_height $west]}]]
    set x [expr {$x + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + [macro_width $east]}]
}
place_macro -macro_name [$twiddle getName] -location [list $x $core_bottom] -orientation MY
set search_end [expr {$x + [macro_width $twiddle]}]
puts [format "floorplan: search memories end at x = %.2f um, the middle is %.2f um" $search_end $core_middle]
if {$search_end > $core_middle} {
    puts "floorplan: warning: the search memories reach into the eastern half"
}

# history memories: eastern half, pins east toward the FIR engines, one on each edge,
# offset so that the gap between them is a full channel
set history0 [find_macro u_carrier0*u_history*]
set history1 [find_macro u_carrier1*u_history*]
set history_width [macro_width $history0]
set history_height [macro_height $history0]
set history0_x [expr {$core_middle + $halo}]
set history1_x [expr {$history0_x + $history_width + $channel}]
place_macro -macro_name [$history0 getName] \
    -location [list $history0_x [north_y $history0]] -orientation MY
place_macro -macro_name [$history1 getName] -location [list $history1_x $core_bottom] -orientation MY

# coefficient memories: carrier 0 across the channel from its history memory on the north edge,
# carrier 1 in the south east corner, facing its history memory
set coeffs0 [find_macro u_carrier0*u_coeffs*]
set coeffs1 [find_macro u_carrier1*u_coeffs*]
set coeffs_width [macro_width $coeffs0]
set coeffs_height [macro_height $coeffs0]
set coeffs0_x [expr {$history0_x + $history_width + $channel}]
set coeffs1_x [expr {$core_right - $coeffs_width}]
place_macro -macro_name [$coeffs0 getName] \
    -location [list $coeffs0_x [north_y $coeffs0]] -orientation R0
place_macro -macro_name [$coeffs1 getName] -location [list $coeffs1_x $core_bottom] -orientation R0

set history1_end [expr {$history1_x + $history_width}]
set east_channel [expr {$coeffs1_x - $history1_end}]
puts [format "floorplan: history memories at x = %.2f and %.2f um, channel to the east edge %.2f um" \
    $history0_x $history1_x $east_channel]
if {$east_channel < $channel} {
    puts "floorplan: warning: the channel east of history memory 1 is narrower than $channel um"
}

lappend channels [list [expr {$history0_x + $history_width}] [expr {$core_top - $history_height}] \
    $coeffs0_x $core_top]
lappend channels [list $history1_end $core_bottom $coeffs1_x [expr {$core_bottom + $history_height}]]

# global placement leaves the pin channels empty, so that hold buffers fit at the macro pins
# later; the blockages are soft because legalization and repair may still use them
foreach box $channels {
    create_blockage -region $box -soft
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# pins: a later release keeps its predecessor's pins, read from that release's final DEF, so that
# the block replaces it in the chip unchanged
if {$env(PIN_PLACEMENT) ne ""} {
    source $env(PIN_PLACEMENT)
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] != 1} { lappend unplaced [$bterm getName] }
    }
    if {[llength $unplaced] > 0} {
        error "[llength $unplaced] ports have no pin in $env(PIN_PLACEMENT): [lrange $unplaced 0 9]"
    }
    puts "floorplan: [llength [$block getBTerms]] pins placed from $env(PIN_PLACEMENT)"
} else {
    # pins: ADC, clock, reset and test control west, framer east, AXI north, scan south
    set search_top [expr {$core_bottom + [macro_height [lindex $buffers 0]]}]
    set pin_gap 4.0
    set west_pins [concat [get_ports adc_sample*] [get_ports {rst_n scan_clk test_mode}]]
    set west_low [expr {max($search_top + $pin_gap, $die_height / 2 - $env(WEST_PIN_SPAN) / 2)}]
    set_io_pin_constraint -pin_names $west_pins \
        -region left:$west_low-[expr {$west_low + $env(WEST_PIN_SPAN)}]
    set_io_pin_constraint -pin_names [concat [get_ports frm_*]] \
        -region right:[expr {$core_bottom + $coeffs_height + $pin_gap}]-[expr {$die_height - $pin_gap}]
    set_io_pin_constraint -pin_names [concat [get_ports axi_*]] \
        -region top:[expr {$die_width * 0.2}]-[expr {$history0_x - $pin_gap}]
    set_io_pin_constraint -pin_names [concat [get_ports scan_en] [get_ports scan_in*] [get_ports scan_out*]] \
        -region bottom:[expr {$search_end + $pin_gap}]-[expr {$history1_x - $pin_gap}]

    # the core clock enters at the middle of the west edge
    place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# well taps, rows cut around the macros
tapcell -distance $env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

puts "floorplan: [llength [$block getRows]] rows after cutting"

save_stage 2_floorplan
