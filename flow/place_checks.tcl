source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/late_procs.tcl

set database $env(BUILD_DIR)/6_1_spares.odb
if {[info exists env(PLACE_CHECKS_DB)]} {
    set database $env(PLACE_CHECKS_DB)
}
set mode_files [list func $env(FUNC_SDC) shift $env(SHIFT_SDC)]
if {[info exists env(PLACE_CHECKS_SDC)]} {
    set mode_files $env(PLACE_CHECKS_SDC)
}

set failures 0
proc report {verdict item detail} {
    puts "CHECK $item $detail $verdict"
    if {$verdict eq "FAIL"} { incr ::failures }
}

if {![file exists $database]} {
    report FAIL database "$database missing"
    puts "CHECKS FAIL 1 failed"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# constraints that match nothing: each object query of the SDC is asked once more for
# every pattern alone, since a list with one misspelt name still returns the others
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set value_options {-filter -of_objects -hsc}
set empty_queries {}
set query_count 0

foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} "tailcall sdc_query $query {*}\$args"
}

proc sdc_query {query args} {
    set result [uplevel 1 [list ::sdc_$query {*}$args]]
    if {!$::reading_sdc} { return $result }
    incr ::query_count

    set options {}
    set patterns {}
    set quiet 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-quiet"} {
            set quiet 1
        } elseif {$word in $::value_options} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {$quiet} { return $result }

    if {![llength $patterns]} {
        if {![llength $result]} { lappend ::empty_queries [list $query $options ""] }
        return $result
    }
    foreach pattern $patterns {
        if {![llength [uplevel 1 [list ::sdc_$query {*}$options -quiet $pattern]]]} {
            lappend ::empty_queries [list $query $options $pattern]
        }
    }
    return $result
}

# the line of a pattern in the SDC or a file it sources, where it is written out
proc sdc_line {file pattern} {
    set files [list $file]
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {match sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
        if {[file exists $sourced]} { lappend files $sourced }
    }
    foreach candidate $files {
        set stream [open $candidate]
        set number 0
        foreach line [split [read $stream] \n] {
            incr number
            if {[string first $pattern $line] >= 0 && ![string match #* [string trim $line]]} {
                close $stream
                return $candidate:$number
            }
        }
        close $stream
    }
    return $file
}

# a mode's SDC, with the patterns that match nothing; the first mode is the one timed
proc read_constraints {mode file} {
    set ::empty_queries {}
    set ::query_count 0
    set ::reading_sdc 1
    if {$mode eq [lindex $::mode_files 0]} {
        set status [catch {read_sdc $file} message]
    } else {
        set status [catch {read_sdc -mode $mode $file} message]
    }
    set ::reading_sdc 0
    if {$status} {
        report FAIL sdc_read.$mode "$file: [string map {\n { }} $message]"
        return
    }
    foreach empty $::empty_queries {
        lassign $empty query options pattern
        set where [expr {$pattern eq "" ? $file : [sdc_line $file $pattern]}]
        report FAIL sdc_match.$mode "$where [join [list $query {*}$options "{$pattern}"]] matches nothing"
    }
    set verdict [expr {[llength $::empty_queries] || !$::query_count ? "FAIL" : "PASS"}]
    report $verdict sdc_match.$mode "$file: $::query_count queries, [llength $::empty_queries] empty"
}

set reading_sdc 0
read_constraints {*}[lrange $mode_files 0 1]

# unconstrained endpoints of the func mode, by two queries of the timer: ends whose slack
# stays infinite, and those that the constraint check lists, which also finds an output
# without a delay that a path exception from another port still reaches
set func_mode [lindex $mode_files 0]
set endpoints [sta::endpoints]
set endpoint_pins {}
set open_ends {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    dict set endpoint_pins $name $pin
    if {[get_property $pin slack_max] eq "INF"} {
        dict set open_ends $name "infinite slack"
    }
}

with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set listed 0
set expected 0
set reading 0
foreach line [split $listing \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> expected]} {
        set reading 1
    } elseif {$reading && [regexp {^\s+(\S.*?)\s*$} $line -> name]} {
        incr listed
        if {[dict exists $open_ends $name]} {
            dict append open_ends $name ", listed"
        } else {
            dict set open_ends $name "listed"
        }
    } elseif {[string trim $line] ne ""} {
        set reading 0
    }
}
if {$listed != $expected || ([string trim $listing] ne "" && !$expected)} {
    report FAIL endpoint_listing.$func_mode "the constraint check's listing was not read: $listed of $expected names"
}

# clock ports, unloaded outputs and inputs of cells that drive a clock end the timer's
# paths but hold no timing check, so they are only noted
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

# the func constraints hold the gates of the SRAM input observation registers at 0, so those
# registers have no clock there: their data and scan inputs, and ends that only they launch, are
# held by that case and counted apart
set held_registers {}
set held_gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *u_observation.u_gate_observe.u_cell] {
    dict set held_gates [get_full_name $gate] 1
    set gated_clock [get_pins -of_objects $gate -filter "name == GCLK"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"] {
        dict set held_registers [get_full_name [$load instance]] 1
    }
}

# an end whose net is driven by a held register, through buffers and inverters alone
proc launched_by_held {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set cell [$drivers instance]
        if {[dict exists $::held_registers [get_full_name $cell]]} {
            return 1
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1 || [get_property $cell is_sequential]} {
            return 0
        }
        set pin $inputs
    }
    return 0
}

set unconstrained 0
set noted 0
set held_ends 0
dict for {name found} $open_ends {
    set reason ""
    set pin [expr {[dict exists $endpoint_pins $name] ? [dict get $endpoint_pins $name] : ""}]
    if {$pin eq ""} {
        # a name that the endpoints lack is judged unconstrained
    } elseif {[$pin is_top_level_port]} {
        if {[dict exists $clock_ports $name]} {
            set reason "port of clock [dict get $clock_ports $name]"
        }
    } elseif {[get_property $pin direction] eq "output"} {
        set reason "output pin with no load"
    } else {
        set cell [$pin instance]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output] && ![get_property $cell is_sequential] && ![get_property $cell is_macro]} {
                set reason "input of [get_property $cell ref_name], whose output [get_full_name $output] is a clock"
            }
        }
    }
    if {$reason eq "" && $pin ne "" && ![$pin is_top_level_port]
        && [dict exists $held_gates [get_full_name [$pin instance]]]} {
        set reason "clock input of an SRAM input observation gate, whose output the func case holds"
        incr held_ends
    } elseif {$reason eq "" && $pin ne "" && ![$pin is_top_level_port]
        && [dict exists $held_registers [get_full_name [$pin instance]]]} {
        set reason "input of an SRAM input observation register, whose gate the func case holds"
        incr held_ends
    } elseif {$reason eq "" && $pin ne "" && [launched_by_held $pin]} {
        set reason "launched only by SRAM input observation registers, whose gate the func case holds"
        incr held_ends
    }
    if {$reason ne ""} {
        puts "NOTE endpoint.$func_mode $name $reason ($found)"
        incr noted
    } else {
        report FAIL endpoint.$func_mode "$name unconstrained ($found)"
        incr unconstrained
    }
}
set verdict [expr {$unconstrained || ![llength $endpoints] || ![dict size $clock_ports] ? "FAIL" : "PASS"}]
report $verdict endpoints.$func_mode \
    "[llength $endpoints] endpoints, $unconstrained unconstrained, $noted without a timing check,\
    $held_ends of them held by the case on [dict size $held_registers] observation registers"

# the other modes are read for their patterns alone, once the func mode is timed
foreach {mode file} [lrange $mode_files 2 end] {
    read_constraints $mode $file
}

# macros: placed, inside the core, on the manufacturing grid and the tracks of their pin
# layers, clear of each other and of fixed cells
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} { set grid 1 }

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# track positions of each routing layer, across its preferred direction
set tracks {}
foreach track_grid [$block getTrackGrids] {
    set layer [$track_grid getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$track_grid getGridY]
    } else {
        set positions [$track_grid getGridX]
    }
    foreach position $positions {
        dict set tracks [$layer getName] $position 1
    }
}

proc overlap {a b} {
    expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

set illegal 0
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set faults {}

    if {![$macro isPlaced]} {
        lappend faults "not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} {
            lappend faults "off the [um $grid] um grid at [um $edge]"
            break
        }
    }

    set transform [odb::dbTransform]
    $transform setOrient [$macro getOrient]
    $transform setOffset [odb::Point {*}[$macro getLocation]]
    set off_track 0
    set example ""
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || ![dict exists $tracks [$layer getName]]} continue
                set placed [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $placed
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$placed yMin] + [$placed yMax]) / 2}]
                } else {
                    set centre [expr {([$placed xMin] + [$placed xMax]) / 2}]
                }
                if {![dict exists $tracks [$layer getName] $centre]} {
                    incr off_track
                    if {$example eq ""} { set example "[[$iterm getMTerm] getName] on [$layer getName] at [um $centre]" }
                }
            }
        }
    }
    if {$off_track} {
        lappend faults "$off_track pin shapes off the tracks, such as $example"
    }

    foreach other $macros {
        if {$other ne $macro && [overlap $box [$other getBBox]]} {
            lappend faults "overlaps macro [$other getName]"
        }
    }
    # cells that global placement left over a macro are moved by legalization, so only
    # fixed ones make the macro illegal
    set fixed 0
    set movable 0
    set example ""
    foreach cell $cells {
        if {![$cell isPlaced] || ![overlap $box [$cell getBBox]]} continue
        if {[$cell isFixed]} {
            incr fixed
            if {$example eq ""} { set example [$cell getName] }
        } else {
            incr movable
        }
    }
    if {$fixed} {
        lappend faults "overlaps $fixed fixed cells, such as $example"
    }

    if {[llength $faults]} {
        report FAIL macro.$name [join $faults {; }]
        incr illegal
    } else {
        report PASS macro.$name "[[$macro getMaster] getName] [$macro getOrient] at [um [$box xMin]] [um [$box yMin]], $movable unlegalized cells over it"
    }
}
set verdict [expr {$illegal || ![llength $macros] ? "FAIL" : "PASS"}]
report $verdict macros "[llength $macros] macros, $illegal illegal"

# supplies: the power and ground nets have block pins and wires, and every supply pin of
# every instance is on the net of its kind
set supply_nets {}
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {POWER GROUND}} continue
    dict lappend supply_nets $kind $net
    set pins 0
    foreach bterm [$net getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    set wires [llength [$net getSWires]]
    set verdict [expr {$pins && $wires ? "PASS" : "FAIL"}]
    report $verdict supply_net.[$net getName] "$kind, [llength [$net getBTerms]] terminals, $pins block pins, $wires special wires"
}
foreach kind {POWER GROUND} {
    if {![dict exists $supply_nets $kind] || [llength [dict get $supply_nets $kind]] != 1} {
        report FAIL supply_nets.$kind "expected one $kind net"
        dict set supply_nets $kind {}
    }
}
set power [lindex [dict get $supply_nets POWER] 0]
set ground [lindex [dict get $supply_nets GROUND] 0]

set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? $power : $ground}]
        if {$net eq "NULL" || $net ne $expected} {
            incr unconnected
            set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
            report FAIL supply_pin.[$inst getName]/[[$iterm getMTerm] getName] "$kind pin on $actual"
        }
    }
}
set verdict [expr {$unconnected || !$supply_pins ? "FAIL" : "PASS"}]
report $verdict supply_pins "[llength [$block getInsts]] instances, $supply_pins supply pins, $unconnected not on their net"

# clock gates of the kit, told apart by what their gated clock reaches
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set kind register
    set sram ""
    if {$inst eq "NULL"} {
        set kind unknown
    } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        foreach net [tree_nets [[$inst findITerm GCLK] getNet] 0] {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
                    set kind macro
                    set sram [[$iterm getInst] getName]
                }
            }
        }
    }
    dict set gates $name [list $cell $inst $kind $sram]
}

# logic values at SE and ENA with test_mode and scan_en held at each pair of values. The timer
# reads them in a mode of its own, free of the case analysis that both SDCs set on these ports.
set states {{0 0} {0 1} {1 0} {1 1}}
set values {}
set status [catch {
    set_mode clock_gates
    foreach state $states {
        lassign $state test_mode scan_en
        set_case_analysis $test_mode [get_ports test_mode]
        set_case_analysis $scan_en [get_ports scan_en]
        dict for {name entry} $gates {
            foreach pin_name {SE ENA} {
                set pin [get_pins -quiet -of_objects [lindex $entry 0] -filter "name == $pin_name"]
                if {[llength $pin] == 1 && ![catch {sta::pin_sim_logic_value $pin} value]} {
                    dict set values $name $pin_name $state $value
                }
            }
        }
    }
} message]
if {$status} {
    report FAIL clock_gates "the timer could not hold test_mode and scan_en: [string map {\n { }} $message]"
}

proc gate_value {name pin state} {
    if {[dict exists $::values $name $pin $state]} {
        return [dict get $::values $name $pin $state]
    }
    return "unread"
}

# the fault, if any, in the path from the port scan_en to a pin, which may pass buffers and
# inverters in pairs
proc scan_enable_fault {iterm} {
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set inverters 0
    set cells {}
    while {$net ne "NULL"} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $ports]} {
            if {$ports ne "scan_en"} { return "SE on port [join $ports]" }
            if {$inverters % 2} { return "SE inverted from scan_en through [join $cells]" }
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "SE net [$net getName] has no driver" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV)} $master] || [$cell getName] in $cells || [$cell findITerm A] eq "NULL"} {
            return "SE driven by [$cell getName] ($master)"
        }
        if {[string match INV* $master]} { incr inverters }
        lappend cells [$cell getName]
        set net [[$cell findITerm A] getNet]
    }
    return "SE unconnected"
}

# every register gate opens on scan_en; every macro gate has SE at 0, and ENA at 0 while test_mode
# is 1 but free with both ports at 0
set counts {macro 0 register 0 unknown 0}
set failing 0
dict for {name entry} $gates {
    lassign $entry cell inst kind sram
    dict incr counts $kind
    set faults {}
    if {$kind eq "unknown"} {
        lappend faults "not in the database"
    } elseif {$kind eq "register"} {
        set fault [scan_enable_fault [$inst findITerm SE]]
        if {$fault ne ""} { lappend faults $fault }
        foreach state $states {
            lassign $state test_mode scan_en
            set value [gate_value $name SE $state]
            if {$value ne $scan_en} {
                lappend faults "SE $value at test_mode $test_mode, scan_en $scan_en"
            }
        }
    } else {
        foreach state $states {
            lassign $state test_mode scan_en
            set value [gate_value $name SE $state]
            if {$value ne "0"} {
                lappend faults "SE $value at test_mode $test_mode, scan_en $scan_en"
            }
            set value [gate_value $name ENA $state]
            if {$test_mode && $value ne "0"} {
                lappend faults "ENA $value at test_mode 1, scan_en $scan_en"
            } elseif {!$test_mode && !$scan_en && $value ne "X"} {
                lappend faults "ENA $value at test_mode 0, scan_en 0, where it must follow the access decode"
            }
        }
    }
    if {[llength $faults]} {
        report FAIL clock_gate.$name "$kind gate[expr {$sram eq "" ? "" : " of $sram"}]: [join $faults {; }]"
        incr failing
    } elseif {$kind eq "macro"} {
        report PASS clock_gate.$name "macro gate of $sram, SE 0 at every value of test_mode and scan_en, ENA 0 with test_mode at 1"
    }
}

# release 2.2's gates: the nine SRAM gates, and 82 register gates: release 2.1's 60, the nine
# observation gates and 13 of the memory BIST
set expected_gates {macro 9 register 82}
set verdict [expr {$failing || $status || [dict get $counts macro] != [dict get $expected_gates macro]
    || [dict get $counts register] != [dict get $expected_gates register] ? "FAIL" : "PASS"}]
report $verdict clock_gates "[dict size $gates] kit gates,\
    [dict get $counts macro] macro gates ([dict get $expected_gates macro] expected) and\
    [dict get $counts register] register gates ([dict get $expected_gates register] expected), $failing failing"

if {$failures} {
    puts "CHECKS FAIL $failures failed"
    exit 1
}
puts "CHECKS PASS"
