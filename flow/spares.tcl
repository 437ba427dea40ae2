source $env(FLOW_DIR)/setup.tcl
load_stage 6_scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_left core_bottom core_right core_top

proc box_um {rect} {
    list [expr {[$rect xMin] / double($::dbu)}] [expr {[$rect yMin] / double($::dbu)}] \
        [expr {[$rect xMax] / double($::dbu)}] [expr {[$rect yMax] / double($::dbu)}]
}
proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# the clusters are found on the legalized placement, so that no cell lies on a macro
detailed_placement

# macros with their halo, and room for a cluster's cells beside them
set cluster_half_width 3.0
set cluster_half_height 1.0
set blocked {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocked [grow [box_um [$inst getBBox]] [expr {$env(MACRO_HALO) + $cluster_half_width}]]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set box [box_um [$inst getBBox]]
        lappend logic [list [$inst getName] [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
            [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    }
}

# the places that a later cell can take: points on every fourth row, 2 um apart, so that the
# reach holds for the cells that the tree, repair and hold fixing add after this stage. The taps
# cut each row into pieces, so a piece's row is counted from its height.
set sites {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {round(($y0 - $core_bottom) / 0.27) % 4} continue
    for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
        lappend sites [list site $x [expr {($y0 + $y1) / 2}]]
    }
}
set targets [concat $logic $sites]
puts "spares: [llength $logic] logic cells and [llength $sites] row sites to serve"

# keep-outs: the ADC capture column and the clock root at the clk_core pin
set adc_box {}
foreach inst [$block getInsts] {
    if {![string match $env(ADC_CAPTURE_CELLS) [$inst getName]]} continue
    set box [box_um [$inst getBBox]]
    if {$adc_box eq ""} {
        set adc_box $box
    } else {
        lassign $adc_box x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        set adc_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
}
if {$adc_box eq ""} {
    error "no cell matches ADC_CAPTURE_CELLS $env(ADC_CAPTURE_CELLS)"
}
lassign $env(SPARE_CLOCK_KEEPOUT) clock_east clock_side
set clock_pin [box_um [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]]
set clock_y [expr {([lindex $clock_pin 1] + [lindex $clock_pin 3]) / 2}]
set keepouts [list [grow $adc_box $env(SPARE_ADC_KEEPOUT)] \
    [list $core_left [expr {$clock_y - $clock_side}] [expr {$core_left + $clock_east}] [expr {$clock_y + $clock_side}]]]
foreach box $keepouts {
    puts [format "spares: keep-out %.1f %.1f %.1f %.1f" {*}$box]
}
# a cluster's place keeps half a cluster from each keep-out, so that its cells stay out once
# legalized; a place 0.4 um off the ADC keep-out left a cluster's centre inside it in a trial
set keepout_places [lmap box $keepouts {grow $box $cluster_half_width}]

proc free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + $::cluster_half_width || $x > $x1 - $::cluster_half_width} { return 0 }
    if {$y < $y0 + $::cluster_half_height || $y > $y1 - $::cluster_half_height} { return 0 }
    foreach box [concat $::blocked $::keepout_places] {
        if {[inside $x $y $box]} { return 0 }
    }
    return 1
}

# the nearest free place within a reach, searched on a 1 um grid, or nothing
proc nearest_free {x y reach} {
    if {[free $x $y]} { return [list $x $y] }
    set best {}
    set best_distance $reach
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance > $best_distance} continue
            if {[free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
                set best_distance $distance
            }
        }
    }
    return $best
}

# one cluster in each macro pin channel, which the floorplan marks by a soft blockage
set clusters {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend clusters [list $x $y channel]
}
set channel_count [llength $clusters]

# a hexagonal lattice, each point moved off the macros and keep-outs, or dropped
set pitch $env(SPARE_PITCH)
set row_pitch [expr {$pitch * sqrt(3) / 2}]
set row 0
set dropped 0
for {set y [expr {$core_bottom + $row_pitch / 2}]} {$y < $core_top} {set y [expr {$y + $row_pitch}]} {
    set start [expr {$core_left + ($row % 2 ? $pitch : $pitch / 2)}]
    for {set x $start} {$x < $core_right} {set x [expr {$x + $pitch}]} {
        set place [nearest_free $x $y [expr {round($pitch / 2)}]]
        if {$place eq ""} {
            incr dropped
            continue
        }
        # a channel cluster already serves this point
        set near 0
        foreach cluster [lrange $clusters 0 [expr {$channel_count - 1}]] {
            if {hypot([lindex $cluster 0] - [lindex $place 0], [lindex $cluster 1] - [lindex $place 1]) < $pitch / 2} {
                set near 1
            }
        }
        if {$near} {
            incr dropped
            continue
        }
        lappend clusters [list {*}$place lattice]
    }
    incr row
}
set lattice_count [expr {[llength $clusters] - $channel_count}]

# the distance of every logic cell and row site to its nearest cluster, and clusters added at
# the farthest until each is within reach
set nearest {}
foreach cell $targets {
    lassign $cell name x y
    set best Inf
    foreach cluster $clusters {
        set best [expr {min($best, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
    }
    lappend nearest $best
}
set added 0
set settled {}
while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst && ![dict exists $settled $index]} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $env(SPARE_REACH)} break

    # a cell in or beside a keep-out may find its nearest free place beyond the reach, though
    # within the bound
    lassign [lindex $targets $worst_index] name x y
    set place [nearest_free $x $y [expr {int($env(SPARE_DISTANCE_LIMIT)) - 1}]]
    if {$place eq ""} {
        error "no free place for a cluster within $env(SPARE_DISTANCE_LIMIT) um of $name"
    }
    lassign $place px py
    lappend clusters [list $px $py added]
    incr added
    set updated {}
    foreach cell $targets distance $nearest {
        lappend updated [expr {min($distance, hypot([lindex $cell 1] - $px, [lindex $cell 2] - $py))}]
    }
    set nearest $updated
    if {[lindex $nearest $worst_index] > $env(SPARE_REACH)} {
        dict set settled $worst_index 1
    }
}

# a cluster whose cells all have another within reach is dropped, fewest cells first; the
# channel clusters stay
set pruned 0
while 1 {
    set served {}
    set spare_reach {}
    foreach cell $targets {
        lassign $cell name x y
        set first Inf
        set second Inf
        set first_index -1
        set index 0
        foreach cluster $clusters {
            set distance [expr {hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1])}]
            if {$distance < $first} {
                set second $first
                set first $distance
                set first_index $index
            } elseif {$distance < $second} {
                set second $distance
            }
            incr index
        }
        dict incr served $first_index
        if {$second > $env(SPARE_REACH) && $first <= $env(SPARE_REACH)} {
            dict set spare_reach $first_index 1
        }
    }
    set candidate -1
    set fewest Inf
    for {set index $channel_count} {$index < [llength $clusters]} {incr index} {
        if {[dict exists $spare_reach $index]} continue
        set count [expr {[dict exists $served $index] ? [dict get $served $index] : 0}]
        if {$count < $fewest} {
            set fewest $count
            set candidate $index
        }
    }
    if {$candidate < 0} break
    set clusters [lreplace $clusters $candidate $candidate]
    incr pruned
}

puts [format "spares: %d clusters, %d in channels, %d on the lattice (%d points dropped), %d added, %d dropped as redundant" \
    [llength $clusters] $channel_count $lattice_count $dropped $added $pruned]

# cells of each cluster in rows of about 6 um, centred on its place; legalization moves them to
# free sites nearby
set row_height 0.27
set mix {}
foreach {master count tie} $env(SPARE_MIX) {
    set handle [$db findMaster $master]
    if {$handle eq "NULL"} {
        error "no master $master"
    }
    lappend mix $handle $count $tie
}
set tie_master [$db findMaster $env(SPARE_TIE)]
set listing [open $env(BUILD_DIR)/6_1_spares.tsv w]
puts $listing "cluster\tx\ty\tinstance\tmaster"

proc place_spare {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    puts $::listing [format "%d\t%.2f\t%.2f\t%s\t%s" $::cluster_index [lindex $::cluster 0] [lindex $::cluster 1] \
        [$inst getName] [[$inst getMaster] getName]]
}

set cluster_index 0
set total 0
foreach cluster $clusters {
    lassign $cluster cx cy
    set prefix [format "spare_%02d" $cluster_index]

    # ties first, one per group of inputs
    set tie_nets {}
    foreach group {0 1} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$group]
        # the tie net is named apart from its cell, since a netlist reader refuses a cell and a net of one name
        set net [odb::dbNet_create $block ${prefix}_low$group]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $tie setDoNotTouch 1
        lappend tie_nets $net
        place_spare $tie [expr {$cx - $cluster_half_width + $group * 0.5}] [expr {$cy - 2 * $row_height}]
        incr total
    }

    set x [expr {$cx - $cluster_half_width + 1.0}]
    set y [expr {$cy - 2 * $row_height}]
    foreach {master count group} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind [string tolower [lindex [split [$master getName] x] 0]]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [lindex $tie_nets $group] }
            }
            # flip-flops stay free, since a dont_touch flip-flop stops the tree builder
            if {![string match SDF* [$master getName]]} {
                $inst setDoNotTouch 1
            }
            set width [expr {[$master getWidth] / double($dbu)}]
            if {$x + $width > $cx + $cluster_half_width} {
                set x [expr {$cx - $cluster_half_width}]
                set y [expr {$y + $row_height}]
            }
            place_spare $inst $x $y
            set x [expr {$x + $width}]
            incr total
        }
    }
    # a dont_touch net takes no new pin, so the ties are marked once the cluster is connected
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr cluster_index
}
close $listing

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "spares: $total cells in [llength $clusters] clusters, listed in 6_1_spares.tsv"

# legalized with the rest; each cluster's centre is then the mean of its cells
detailed_placement
set centres {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [box_um [$inst getBBox]]
    dict lappend centres $cluster [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}
set worst 0.0
set worst_name ""
foreach cell $logic {
    lassign $cell name
    set inst [$block findInst $name]
    set box [box_um [$inst getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set best Inf
    dict for {cluster points} $centres {
        set sx 0.0
        set sy 0.0
        foreach {px py} $points {
            set sx [expr {$sx + $px}]
            set sy [expr {$sy + $py}]
        }
        set count [expr {[llength $points] / 2}]
        set best [expr {min($best, hypot($x - $sx / $count, $y - $sy / $count))}]
    }
    if {$best > $worst} {
        set worst $best
        set worst_name $name
    }
}
puts [format "spares: after legalization the worst distance from a logic cell to its nearest cluster is %.1f um (%s)" $worst $worst_name]
set worst_site 0.0
set worst_place ""
foreach site $sites {
    lassign $site - x y
    set best Inf
    dict for {cluster points} $centres {
        set sx 0.0
        set sy 0.0
        foreach {px py} $points {
            set sx [expr {$sx + $px}]
            set sy [expr {$sy + $py}]
        }
        set count [expr {[llength $points] / 2}]
        set best [expr {min($best, hypot($x - $sx / $count, $y - $sy / $count))}]
    }
    if {$best > $worst_site} {
        set worst_site $best
        set worst_place [format "%.1f %.1f" $x $y]
    }
}
puts [format "spares: after legalization the worst distance from a row site to its nearest cluster is %.1f um (at %s)" $worst_site $worst_place]
# a place between the sampled points can lie up to 1.14 um farther from its cluster
if {$worst_site > $env(SPARE_DISTANCE_LIMIT) - 1.14} {
    error "a row site lies $worst_site um from its nearest cluster, so a later cell near it may exceed $env(SPARE_DISTANCE_LIMIT) um"
}
save_stage 6_1_spares
