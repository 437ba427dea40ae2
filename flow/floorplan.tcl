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

# outline twice as wide as tall, fixed for the release; the synthesized area is reported
# against it as the starting utilization
set row_height 0.27
set margin 0.54
set die_height $env(DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d), starting utilization %.1f%%" \
    $cell_area $macro_area [llength $macros] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, %d rows), die %.3f x %.3f um" \
    $core_width $core_height $core_area [expr {round($core_height / $row_height)}] $die_width $die_height]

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

# history memories: eastern half, one on each edge, offset so that no gap between them is
# narrower than a channel. Carrier 0's stands north at the middle with its pins east, and its
# logic fills the north east; carrier 1's stands in the south east corner with its pins west,
# and its logic fills the south between it and the search row.
set history0 [find_macro u_carrier0*u_history*]
set history1 [find_macro u_carrier1*u_history*]
set history_width [macro_width $history0]
set history_height [macro_height $history0]
set history0_x [expr {$core_middle + $halo}]
set history1_x [expr {floor(($core_right - $history_width) / 0.048) * 0.048}]
place_macro -macro_name [$history0 getName] \
    -location [list $history0_x [north_y $history0]] -orientation MY
place_macro -macro_name [$history1 getName] -location [list $history1_x $core_bottom] -orientation R0

# coefficient memories: each across a channel from its history memory's pins, facing it
set coeffs0 [find_macro u_carrier0*u_coeffs*]
set coeffs1 [find_macro u_carrier1*u_coeffs*]
set coeffs_width [macro_width $coeffs0]
set coeffs_height [macro_height $coeffs0]
set coeffs0_x [expr {$history0_x + $history_width + $channel}]
set coeffs1_x [expr {floor(($history1_x - $channel - $coeffs_width) / 0.048) * 0.048}]
place_macro -macro_name [$coeffs0 getName] \
    -location [list $coeffs0_x [north_y $coeffs0]] -orientation R0
place_macro -macro_name [$coeffs1 getName] -location [list $coeffs1_x $core_bottom] -orientation MY

set history0_end [expr {$history0_x + $history_width}]
set coeffs1_end [expr {$coeffs1_x + $coeffs_width}]
set history1_top [expr {$core_bottom + $history_height}]
puts [format "floorplan: history memories at x = %.2f and %.2f um, coefficient memories at x = %.2f and %.2f um" \
    $history0_x $history1_x $coeffs0_x $coeffs1_x]
puts [format "floorplan: carrier 1 has %.2f um between the search row and its coefficient memory" \
    [expr {$coeffs1_x - $search_end}]]

lappend channels [list $history0_end [expr {$core_top - $history_height}] $coeffs0_x $core_top]
lappend channels [list $coeffs1_end $core_bottom $history1_x $history1_top]

# global placement leaves the pin channels empty, so that hold buffers fit at the macro pins
# later; the blockages are soft because legalization and repair may still use them
foreach box $channels {
    create_blockage -region $box -soft
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# pins: each group in name order, bits ascending, on the tracks of its edge's pin layer,
# spread evenly over a span that the floorplan gives it
proc track_positions {layer axis low high} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions {}
    foreach value [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        set position [expr {$value / double($::dbu)}]
        if {$position >= $low && $position <= $high} { lappend positions $position }
    }
    return $positions
}
proc sorted_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            if {[regexp {^(.*)\[(\d+)\]$} $name -> stem bit]} {
                lappend names [list $stem $bit $name]
            } else {
                lappend names [list $name -1 $name]
            }
        }
    }
    set names [lsort -integer -index 1 $names]
    set names [lsort -dictionary -index 0 $names]
    return [lmap item $names { lindex $item 2 }]
}
set pin_depth 0.084
set pin_width 0.024
proc spread_pins {names side low high} {
    set layer [expr {$side in {west east} ? "M4" : "M5"}]
    set axis [expr {$side in {west east} ? "y" : "x"}]
    set slots [track_positions $layer $axis $low $high]
    set count [llength $names]
    if {[llength $slots] < $count} {
        error "floorplan: $count $side pins do not fit on the [llength $slots] tracks from $low to $high um"
    }
    set step [expr {$count > 1 ? ([llength $slots] - 1) / ($count - 1) : 0}]
    set first [expr {([llength $slots] - 1 - $step * ($count - 1)) / 2}]
    set index $first
    foreach name $names {
        set position [lindex $slots $index]
        switch $side {
            west { set location [list [expr {$::pin_depth / 2}] $position] }
            east { set location [list [expr {$::die_width - $::pin_depth / 2}] $position] }
            south { set location [list $position [expr {$::pin_depth / 2}]] }
            north { set location [list $position [expr {$::die_height - $::pin_depth / 2}]] }
        }
        set size [expr {$side in {west east} ? [list $::pin_depth $::pin_width] : [list $::pin_width $::pin_depth]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index $step
    }
    puts [format "floorplan: %d %s pins from %.3f to %.3f um, every %d tracks" $count $side \
        [lindex $slots $first] [lindex $slots [expr {$index - $step}]] $step]
}

# west: the core clock at the middle of the edge, the test clock, test mode and reset above it,
# and the ADC samples above those, at the offsets from the clock pin that the ADC capture window
# was closed with
set clock_y [lindex [track_positions M4 y [expr {$die_height / 2 - 0.05}] [expr {$die_height / 2 + 0.05}]] 0]
spread_pins clk_core west $clock_y $clock_y
lassign $env(WEST_PIN_OFFSETS) control_offset adc_offset
spread_pins [sorted_ports {scan_clk test_mode rst_n}] west \
    [expr {$clock_y + $control_offset}] [expr {$clock_y + $control_offset + 0.3}]
spread_pins [sorted_ports {adc_sample0* adc_sample1*}] west \
    [expr {$clock_y + $adc_offset}] [expr {$clock_y + $adc_offset + 1.95}]

# north: AXI4-Lite between the AXI registers and the first history memory
set pin_gap 4.0
lassign $env(NORTH_PIN_SPAN) north_length
spread_pins [sorted_ports axi_*] north [expr {$history0_x - $pin_gap - $north_length}] [expr {$history0_x - $pin_gap}]

# east: framer lanes above the second history memory
lassign $env(EAST_PIN_SPAN) east_middle east_length
set east_middle [expr {$east_middle * $die_height}]
spread_pins [sorted_ports frm_*] east [expr {$east_middle - $east_length / 2}] [expr {$east_middle + $east_length / 2}]

# south: scan between the search row and carrier 1's coefficient memory
spread_pins [sorted_ports {scan_en scan_in* scan_out*}] south [expr {$search_end + $pin_gap}] [expr {$coeffs1_x - $pin_gap}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] != 1} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# well taps, rows cut around the macros
tapcell -distance $env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

puts "floorplan: [llength [$block getRows]] rows after cutting"

save_stage 2_floorplan
