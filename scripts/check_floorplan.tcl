# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
# Environment: CHECK_DEF (a DEF, or an .odb where the tool reads it; default build/6_1_spares.def),
# CHECK_SCAN (1: chains must be stitched, the default; 0: a database from before stitching).
# Settings come from flow/settings*.mk unless the environment overrides them.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc check {name value limit ok} {
    global failures
    puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} { incr failures }
}

proc give_up {message} {
    puts "CHECK floorplan_input unreadable - FAIL"
    puts stderr "check_floorplan: $message"
    exit 2
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# settings: environment first, then flow/settings*.mk
set settings {}
set settings_files [lsort [glob -nocomplain $root/flow/settings*.mk]]
if {![llength $settings_files]} {
    give_up "no flow/settings*.mk"
}
foreach file $settings_files {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $stream
}
proc setting {key {default ""}} {
    if {[info exists ::env($key)] && $::env($key) ne ""} { return $::env($key) }
    if {[dict exists $::settings $key]} {
        set value [dict get $::settings $key]
        regsub -all {\$\(FLOW_HOME\)} $value $::env(FLOW_HOME) value
        return $value
    }
    if {$default ne ""} { return $default }
    give_up "no setting $key"
}

set platform [setting PLATFORM_DIR]
set macro_masters [setting MACROS]
set halo_um [setting MACRO_HALO]
set channel_um [setting MACRO_CHANNEL]
set chain_count [setting SCAN_CHAINS 16]
set build [setting BUILD_DIR build]
set database [setting CHECK_DEF $build/6_1_spares.def]
set scan_required [setting CHECK_SCAN 1]
if {![file exists $database]} { give_up "no database $database" }

# views and database
if {[string match *.odb $database]} {
    if {[catch {read_db $database} message]} { give_up $message }
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    if {[catch {read_def $database} message]} { give_up $message }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $database" }
set dbu [$block getDbUnitsPerMicron]
puts "NOTE database $database"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check outline_ratio [format %.4f $ratio] 2.00+-1% [expr {abs($ratio - 2.0) <= 0.02}]
# the outline is the release's, fixed in the specification
set die_height_um [setting DIE_HEIGHT]
set die_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die yMax] == round($die_height_um * $dbu)
    && [$die xMax] == round(2 * $die_height_um * $dbu)}]
check outline_die [um [$die dx]]x[um [$die dy]] [format %.3fx%.3f [expr {2 * $die_height_um}] $die_height_um] $die_ok

set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_middle [expr {($core_left + $core_right) / 2}]
set core_area [expr {double([$core dx]) * [$core dy]}]

# utilization: every instance but fill and decap, macros included, over the core
set used_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set limit [setting UTILIZATION_LIMIT]
check utilization_pct [format %.1f $utilization] 40-$limit [expr {$utilization >= 40 && $utilization <= $limit}]

# macros
set expected_macros 9
check macro_count [llength $macros] $expected_macros [expr {[llength $macros] == $expected_macros}]

set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set flush_tolerance [expr {round(0.27 * $dbu)}]

# the side of a macro's signal pins, from their placed shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2.0 > $middle} { incr east } else { incr west }
    }
    if {$east && !$west} { return east }
    if {$west && !$east} { return west }
    return mixed
}

set history {}
set search_buffers {}
set search_all {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set side [pin_side $inst]
    dict set sides $name $side

    set inside [expr {[$box xMin] >= $core_left && [$box xMax] <= $core_right
        && [$box yMin] >= $core_bottom && [$box yMax] <= $core_top}]
    set overshoot [expr {max($core_left - [$box xMin], [$box xMax] - $core_right,
        $core_bottom - [$box yMin], [$box yMax] - $core_top, 0)}]
    check macro_in_core.$name [um $overshoot]um_outside 0 $inside

    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    check macro_on_grid.$name [um $x],[um $y] grid_[um $grid] $on_grid

    switch -glob $master {
        fakeram7_64x256 {
            # each history SRAM faces its FIR engine: carrier 0's east from the north middle,
            # carrier 1's west from the south east corner
            lappend history $inst
            if {[string match u_carrier1* $name]} {
                set want {R0 west}
            } else {
                set want {MY east}
            }
            check macro_orient.$name $orient/pins_$side [join $want /pins_] \
                [expr {$orient eq [lindex $want 0] && $side eq [lindex $want 1]}]
        }
        fakeram_256x64 {
            lappend search_buffers $inst
            lappend search_all $inst
            check macro_orient.$name $orient R0|MY [expr {$orient in {R0 MY}}]
        }
        fakeram7_256x32 {
            lappend search_all $inst
            check macro_orient.$name $orient R0|MY [expr {$orient in {R0 MY}}]
        }
        default {
            check macro_orient.$name $orient R0|MY [expr {$orient in {R0 MY}}]
        }
    }
}

# search memories: one row flush with the south edge, western half
foreach inst $search_all {
    set box [$inst getBBox]
    set offset [expr {[$box yMin] - $core_bottom}]
    set west_half [expr {[$box xMax] <= $core_middle}]
    check search_south_row.[$inst getName] y+[um $offset]um,x_max=[um [$box xMax]] \
        flush_south,x_max<=[um $core_middle] [expr {$offset >= 0 && $offset <= $flush_tolerance && $west_half}]
}
check search_macro_count [llength $search_all] 5 [expr {[llength $search_all] == 5}]

# buffer pairs face a shared channel
set ordered [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $search_buffers]
foreach {west east} $ordered {
    if {$east eq ""} {
        check search_pair.[$west getName] unpaired pair 0
        continue
    }
    set west_side [dict get $sides [$west getName]]
    set east_side [dict get $sides [$east getName]]
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    check search_pair.[$west getName]+[$east getName] pins_${west_side}/${east_side},channel_[um $gap]um \
        pins_east/west,channel>=${channel_um}um \
        [expr {$west_side eq "east" && $east_side eq "west" && $gap >= round($channel_um * $dbu)}]
}

# history memories: eastern half, one flush north and one flush south
set north 0
set south 0
foreach inst $history {
    set box [$inst getBBox]
    set east_half [expr {[$box xMin] >= $core_middle}]
    set to_top [expr {abs($core_top - [$box yMax])}]
    set to_bottom [expr {abs([$box yMin] - $core_bottom)}]
    if {$to_top <= $flush_tolerance} {
        incr north
        set edge north
    } elseif {$to_bottom <= $flush_tolerance} {
        incr south
        set edge south
    } else {
        set edge none
    }
    check history_place.[$inst getName] ${edge},x_min=[um [$box xMin]] flush_edge,x_min>=[um $core_middle] \
        [expr {$east_half && $edge ne "none"}]
}
check history_edges north${north}/south${south} north1/south1 [expr {$north == 1 && $south == 1}]

# clearance between macros: abutted, or a full channel
set channel [expr {round($channel_um * $dbu)}]
set narrow {}
set narrowest ""
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set x_gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set y_gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set clearance [expr {max($x_gap, $y_gap)}]
        if {$clearance < 0} { set clearance 0 }
        if {$clearance > 0 && $clearance < $channel} {
            lappend narrow "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]=[um $clearance]"
        }
    }
}
check macro_channels [expr {[llength $narrow] ? [join $narrow ,] : "none_narrow"}] 0_or_>=${channel_um}um \
    [expr {[llength $narrow] == 0}]

# keep-outs: rows are cut back by the halo, so no legalized cell can stand in it
set halo [expr {round($halo_um * $dbu)}]
set cell_boxes [lmap inst $cells {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    set rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} { incr rows }
    }
    check macro_halo.[$inst getName] ${rows}_rows halo_${halo_um}um_no_rows [expr {$rows == 0}]

    # global placement is not legal yet, so cells in the halo are only noted
    set inside 0
    foreach cell $cell_boxes {
        lassign $cell a b c d
        if {$c > $x0 && $a < $x1 && $d > $y0 && $b < $y1} { incr inside }
    }
    if {$inside} {
        puts "NOTE $inside cells overlap the halo of [$inst getName] (expected only before legalization)"
    }
}

# pin channels: a placement blockage against the pin edge of each history memory and buffer pair
set blockages [lmap item [$block getBlockages] { $item getBBox }]
puts "NOTE [llength $blockages] placement blockages"
foreach inst [concat $history $search_buffers] {
    set box [$inst getBBox]
    set side [dict get $sides [$inst getName]]
    set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach area $blockages {
        set touches [expr {$side eq "east" ? [$area xMin] == $edge : [$area xMax] == $edge}]
        if {$touches && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} { set found 1 }
    }
    check pin_channel_blockage.[$inst getName] [expr {$found ? "present" : "missing"}]_${side} present $found
}

# pin sides
set expected_sides {
    adc_* west clk_core west rst_n west scan_clk west test_mode west
    frm_* east axi_* north scan_en south scan_in* south scan_out* south
}
set die_width [$die xMax]
set die_height [$die yMax]
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group [regsub {\[\d+\]$} $name {}]
    set expected ""
    foreach {pattern side} $expected_sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set box [$bterm getBBox]
    set side unplaced
    if {[llength [$bterm getBPins]] && [$box xMax] > [$box xMin]} {
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= $die_width} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box yMax] >= $die_height} {
            set side north
        } else {
            set side inside
        }
    }
    dict lappend groups $group [list $name $side $expected]
}
dict for {group ports} $groups {
    set wrong {}
    set expected [lindex $ports 0 2]
    foreach port $ports {
        lassign $port name side want
        if {$want eq "" || $side ne $want} { lappend wrong $name=$side }
    }
    if {$expected eq ""} { set expected unassigned }
    set value [expr {[llength $wrong] ? [join [lrange $wrong 0 3] ,] : "[llength $ports]_on_$expected"}]
    check pin_side.$group $value $expected [expr {[llength $wrong] == 0}]
}

# supply: block pins on M9, straps on M8 and M9
proc def_routing_layers {file} {
    set stream [open $file]
    set section ""
    set special {}
    set signal {}
    set net ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS)\s} $line -> section]} continue
        if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section ""; continue }
        if {$section eq ""} continue
        if {[regexp {^\s*-\s+(\S+)} $line -> net]} continue
        foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(M\d+)} $line] {
            if {$section eq "SPECIALNETS"} {
                dict set special $net $layer 1
            } else {
                dict set signal $layer [expr {[dict exists $signal $layer] ? [dict get $signal $layer] + 1 : 1}]
            }
        }
    }
    close $stream
    list $special $signal
}
if {[string match *.odb $database]} {
    set routing_def [file join $build check_floorplan_[pid].def]
    write_def $routing_def
} else {
    set routing_def $database
}
lassign [def_routing_layers $routing_def] special signal
if {$routing_def ne $database} { file delete $routing_def }

foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set pin_layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    check supply_pins.$supply [expr {[llength $pin_layers] ? [join $pin_layers ,] : "none"}] M9 \
        [expr {$pin_layers eq "M9"}]
    set layers [expr {[dict exists $special $supply] ? [lsort [dict keys [dict get $special $supply]]] : {}}]
    set mesh [expr {"M8" in $layers && "M9" in $layers}]
    check supply_mesh.$supply [expr {[llength $layers] ? [join $layers ,] : "none"}] M8+M9 $mesh
}

# signal layers: the flow's settings, the database's own, and any routed wire
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return -1 }
    return $number
}
set settings_found 0
foreach file [concat [glob -nocomplain $root/flow/*.tcl] [glob -nocomplain $root/flow/settings*.mk]] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {line} [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
        foreach {- name} [regexp -all -inline {\$(?:::)?env\((\w+)\)} $line] {
            set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unresolved_$name"}]
            set line [string map [list "\$env($name)" $value "\$::env($name)" $value] $line]
        }
        set ranges [regexp -all -inline -- {-(signal|clock)\s+(\S+)-(\S+)} $line]
        if {![llength $ranges] || [string match *unresolved_* $line]} {
            check routing_layers.[file tail $file] unparsed M1-M7 0
        }
        foreach {- kind low high} $ranges {
            incr settings_found
            set ok [expr {[layer_number $low] >= 1 && [layer_number $high] >= [layer_number $low]
                && [layer_number $high] <= 7}]
            check routing_layers.[file tail $file].$kind $low-$high M1-M7 $ok
        }
    }
    foreach {- key layer} [regexp -all -inline -line {^\s*(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $text] {
        incr settings_found
        check routing_layers.[file tail $file].$key $layer M1-M7 \
            [expr {[layer_number $layer] >= 1 && [layer_number $layer] <= 7}]
    }
}
if {!$settings_found} {
    check routing_layers.settings none_found set_routing_layers 0
}
set top_setting [$block getMaxRoutingLayer]
if {$top_setting > 0} {
    check routing_layers.database M$top_setting M7 [expr {$top_setting <= 7}]
}
if {[dict size $signal]} {
    set above {}
    dict for {layer count} $signal {
        if {[layer_number $layer] > 7} { lappend above $layer:$count }
    }
    set used [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} [dict keys $signal]]
    check signal_wires [join $used ,] M1-M7 [expr {[llength $above] == 0}]
} else {
    puts "NOTE no signal wires in this database: routing layers judged from the settings only"
}

# scan chains, traced from each scan_in port through buffers, inverters and lockup latches
proc sequential {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc pass_through {inst} {
    regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]
}

# the next scan input or scan_out port reached from a net: {kind object inversions}
proc next_stage {net} {
    set found {}
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier head]
        lassign $head current inverted
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[pass_through $inst] && $pin in {A D}} {
                set master [[$inst getMaster] getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    return $found
}

# spare cells: each cluster's cells are named by its number, and spare flip-flops are on no chain
set spare_pattern [setting SPARE_CELLS]
set spares {}
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} { lappend spares $inst }
}

set scan_flops {}
set other_registers {}
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} continue
    if {[scan_flop $inst]} {
        lappend scan_flops $inst
    } elseif {[sequential $inst] && ![[$inst getMaster] isBlock] && ![pass_through $inst]} {
        lappend other_registers [$inst getName]
    }
}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        foreach item [next_stage [$port getNet]] {
            if {[lindex $item 0] eq "flop"} { set stitched 1 }
        }
    }
}

set first_stage_pattern [setting CHECK_SYNC_FIRST *u_sync_*.u_first]
if {!$stitched && !$scan_required} {
    puts "NOTE scan chains not judged: no scan_in port reaches a scan flop and CHECK_SCAN=0 (before stitching)"
} else {
    set on_chain {}
    set chains_found 0
    set chain_lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port_name "scan_in\[$chain\]"
        set port [$block findBTerm $port_name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            check scan_chain.$chain no_port $port_name 0
            continue
        }
        set net [$port getNet]
        set length 0
        set inversions 0
        set end "open"
        set last ""
        while 1 {
            set next [next_stage $net]
            if {[llength $next] != 1} {
                set end [expr {[llength $next] ? "fork" : "open"}]
                break
            }
            lassign [lindex $next 0] kind object inverted
            set inversions [expr {$inversions + $inverted}]
            if {$kind eq "port"} {
                set end [$object getName]
                break
            }
            if {[dict exists $on_chain [$object getName]]} {
                set end "loop"
                break
            }
            dict set on_chain [$object getName] $chain
            incr length
            incr inversions
            set last $object
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "open"
                break
            }
        }
        if {$length} { incr chains_found }
        dict set chain_lengths $chain $length
        set ends_right [expr {$end eq "scan_out\[$chain\]"}]
        check scan_chain.$chain ${length}_flops,end=$end,parity=[expr {$inversions % 2}] \
            scan_in\[$chain\]->scan_out\[$chain\] [expr {$length > 0 && $ends_right}]
        set last_name [expr {$last eq "" ? "none" : [$last getName]}]
        set first_stage [string match $first_stage_pattern $last_name]
        check scan_chain_end.$chain [regsub -all {\s} $last_name _] not_$first_stage_pattern [expr {!$first_stage}]
    }
    check scan_chain_count $chains_found $chain_count [expr {$chains_found == $chain_count}]

    # lengths against the released layout's, which the spares must not change
    set reference_file [setting SCAN_REFERENCE_LENGTHS]
    if {![file exists $reference_file]} { give_up "no chain lengths in $reference_file" }
    set stream [open $reference_file]
    set reference {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s*$} $line -> chain length]} { dict set reference $chain $length }
    }
    close $stream
    set differ {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set want [expr {[dict exists $reference $chain] ? [dict get $reference $chain] : "none"}]
        set have [expr {[dict exists $chain_lengths $chain] ? [dict get $chain_lengths $chain] : "none"}]
        if {$want ne $have} { lappend differ "$chain:$have/$want" }
    }
    check scan_chain_lengths [expr {[llength $differ] ? [join $differ ,] : "all_equal"}] $reference_file \
        [expr {[llength $differ] == 0 && [dict size $reference] == $chain_count}]
    set unchained 0
    foreach inst $scan_flops {
        if {![dict exists $on_chain [$inst getName]]} { incr unchained }
    }
    check scan_flops_on_chains [dict size $on_chain]/[llength $scan_flops] all \
        [expr {$unchained == 0 && [llength $scan_flops] > 0}]

    # only clock dividers and reset synchronizers may stay off the chains
    set allowed [concat [setting SCAN_EXCLUDE] {*u_sync_*}]
    set stray {}
    foreach name $other_registers {
        set known 0
        foreach pattern $allowed {
            if {[string match $pattern $name]} { set known 1 }
        }
        if {!$known} { lappend stray $name }
    }
    check non_scan_registers [llength $other_registers]_kept,[llength $stray]_unexpected \
        dividers+synchronizers [expr {[llength $stray] == 0}]
    foreach name [lrange $stray 0 9] {
        puts "NOTE non-scan register $name"
    }
}

# spare clusters: none in a keep-out, and one within reach of every logic cell
set centres {}
foreach inst $spares {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend centres $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set clusters {}
dict for {cluster points} $centres {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend clusters [list $cluster [expr {$sx / $count}] [expr {$sy / $count}]]
}
check spare_clusters [llength $clusters]_clusters,[llength $spares]_cells at_least_one [expr {[llength $clusters] > 0}]

set adc_box {}
foreach inst [$block getInsts] {
    if {![string match [setting ADC_CAPTURE_CELLS] [$inst getName]]} continue
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {$adc_box eq ""} {
        set adc_box $corners
    } else {
        set adc_box [list [expr {min([lindex $adc_box 0], [lindex $corners 0])}] [expr {min([lindex $adc_box 1], [lindex $corners 1])}] \
            [expr {max([lindex $adc_box 2], [lindex $corners 2])}] [expr {max([lindex $adc_box 3], [lindex $corners 3])}]]
    }
}
if {$adc_box eq ""} { give_up "no cell matches ADC_CAPTURE_CELLS" }
set margin [setting SPARE_ADC_KEEPOUT]
set keepouts [list adc [list [expr {[lindex $adc_box 0] - $margin}] [expr {[lindex $adc_box 1] - $margin}] \
    [expr {[lindex $adc_box 2] + $margin}] [expr {[lindex $adc_box 3] + $margin}]]]
lassign [setting SPARE_CLOCK_KEEPOUT] clock_east clock_side
set clock_term [$block findBTerm clk_core]
if {$clock_term eq "NULL"} { give_up "no clk_core pin" }
set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set clock_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core_left [expr {[$core xMin] / double($dbu)}]
lappend keepouts clock [list $core_left [expr {$clock_y - $clock_side}] [expr {$core_left + $clock_east}] [expr {$clock_y + $clock_side}]]
foreach {name box} $keepouts {
    lassign $box x0 y0 x1 y1
    set inside {}
    foreach cluster $clusters {
        lassign $cluster number x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend inside $number }
    }
    check spare_keepout.$name [expr {[llength $inside] ? "clusters_[join $inside ,]" : "none"}] none [expr {![llength $inside]}]
}

set worst 0.0
set worst_name none
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $spare_pattern [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best Inf
    foreach cluster $clusters {
        set best [expr {min($best, hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2]))}]
    }
    if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
    }
}
set limit [setting SPARE_DISTANCE_LIMIT]
check spare_distance [format %.1f $worst]um_at_[regsub -all {\s} [string map {\\ {}} $worst_name] _] ${limit}um \
    [expr {[llength $clusters] > 0 && $logic_count > 0 && $worst <= $limit}]

puts "CHECKS [expr {$failures ? "FAIL" : "PASS"}] $failures failed"
exit [expr {$failures ? 1 : 0}]
