# Counts, with the router's own Liberty queries (is_clock_gate, is_sequential), the combinational cells that scan capture cannot observe while test mode holds the SRAMs.
# From a cell output the walk goes forward through combinational cells, and a path ends at a
# register input, a clock gate input, an output port or an SRAM input. A cell counts when every
# path from it ends at an SRAM input other than the clock, or at an enable of a macro gate (a
# clock gate whose output reaches SRAM clock pins alone, through combinational cells if any), and
# at least one ends at an SRAM input. A cell that reaches macro gate enables alone is held by
# test_mode itself in test mode, so it is listed apart and does not count.
# Tie cells, and cells with no load or whose loads end nowhere, are listed apart and never count.
# Exit 0 within SRAM_ONLY_MAX, 1 above it, 2 when the netlist cannot be read or checked.

set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock milliseconds]

proc setting {key default} {
    if {[info exists ::env($key)] && $::env($key) ne ""} { return $::env($key) }
    return $default
}

proc give_up {reason} {
    puts "CHECK sram_only_logic_input $reason FAIL"
    exit 2
}

set build [setting BUILD_DIR $root/build]
set netlist [file normalize [setting SRAM_ONLY_NETLIST $build/1_synth.v]]
set report_file [file normalize [setting SRAM_ONLY_REPORT $build/sram_only_logic.txt]]
set limit [setting SRAM_ONLY_MAX 0]
set expected_srams [setting SRAM_ONLY_SRAMS 9]
set top [setting TOP copper_dfe]
if {![string is integer -strict $limit] || $limit < 0} {
    give_up "bad_limit $limit"
}
if {![file readable $netlist]} {
    give_up "no_netlist $netlist"
}

# the flow's liberty set, then the LEFs that link_design needs
set env(FLOW_DIR) [setting FLOW_DIR $root/flow]
set env(THREADS) [setting THREADS 4]
set env(PLATFORM_DIR) [setting PLATFORM_DIR $env(FLOW_HOME)/platforms/asap7]
set env(MACROS) [setting MACROS {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}]
if {[catch {
    source $root/flow/setup.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $netlist
    link_design $top
} message]} {
    give_up "not_linked $netlist: [string map {\n { }} $message]"
}

# cell kinds by master
proc kind_of {cell} {
    global kind_by_ref
    set ref [get_property $cell ref_name]
    if {[info exists kind_by_ref($ref)]} { return $kind_by_ref($ref) }
    set master [get_property $cell liberty_cell]
    if {$master eq ""} {
        set kind unknown
    } elseif {[get_property $master is_memory]} {
        set kind sram
    } elseif {[get_property $master is_clock_gate]} {
        set kind gate
    } elseif {[get_property $master is_sequential]} {
        set kind register
    } else {
        set kind logic
    }
    set kind_by_ref($ref) $kind
    return $kind
}

# end masks: bit 0 for every end that capture observes, one further bit for each SRAM pin group
set observed 1
set next_bit 1
proc group_bit {sram group} {
    global group_bits next_bit
    if {![info exists group_bits($sram,$group)]} {
        set group_bits($sram,$group) [expr {1 << $next_bit}]
        incr next_bit
    }
    return $group_bits($sram,$group)
}

proc net_mask {net} {
    if {[info exists ::mask($net)]} { return $::mask($net) }
    return 0
}

proc add_mask {net bits} {
    set ::mask($net) [expr {[net_mask $net] | $bits}]
}

# loads of each net: a mask of its ends, the logic cells that the walk goes through, and the
# clock gate enables and SRAM clock pins, which wait until the macro gates are known
set cells {}
set srams {}
set unknown {}
set hierarchical 0
set id 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        incr hierarchical
        continue
    }
    if {[catch {kind_of $cell} kind]} {
        give_up "no_liberty_query [get_full_name $cell]: $kind"
    }
    if {$kind eq "unknown"} {
        lappend unknown [get_full_name $cell]
        continue
    }
    set pins [get_pins -of_objects $cell]
    if {![llength $pins]} continue

    set name($id) [get_full_name $cell]
    set ref($id) [get_property $cell ref_name]
    set kind_of_cell($id) $kind
    set inputs($id) {}
    set outputs($id) {}
    set input_pins($id) 0
    if {$kind eq "sram"} {
        lappend srams $id
        set clock_pins($id) 0
    }
    foreach pin $pins {
        set direction [get_property $pin direction]
        if {$direction eq "input"} { incr input_pins($id) }
        set net [get_property $pin net]
        if {$net eq ""} continue
        if {$direction in {output tristate}} {
            lappend outputs($id) $net
            set driver($net) $id
            continue
        }
        if {$direction ne "input"} {
            add_mask $net $observed
            continue
        }
        lappend inputs($id) $net
        switch $kind {
            logic {
                lappend load_cells($net) $id
            }
            register {
                add_mask $net $observed
            }
            gate {
                if {[get_property $pin is_clock]} {
                    add_mask $net $observed
                } else {
                    lappend load_gates($net) $id
                }
            }
            sram {
                if {[get_property $pin is_clock]} {
                    lappend sram_clocks($net) $id
                    incr clock_pins($id)
                } else {
                    add_mask $net [group_bit $id [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]]
                }
            }
        }
    }
    lappend cells $id
    incr id
}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} continue
    foreach net [get_nets -of_objects $port] {
        add_mask $net $observed
    }
}

# pins of a hierarchical netlist sit on the nets of their own module, which this walk does not join
if {$hierarchical} {
    give_up "hierarchical_netlist $netlist ($hierarchical hierarchical cells)"
}
if {[llength $unknown]} {
    give_up "no_liberty_cell [lindex $unknown 0] ([llength $unknown] cells)"
}
if {[llength $srams] != $expected_srams} {
    give_up "srams_found [llength $srams] expected $expected_srams"
}
foreach sram $srams {
    if {$clock_pins($sram) != 1} {
        give_up "sram_clock_pins $clock_pins($sram) $name($sram)"
    }
}

# macro gates: clock gates whose output reaches SRAM clock pins and nothing else
proc gate_srams {gate} {
    global outputs load_gates load_cells sram_clocks
    set reached {}
    set queue $outputs($gate)
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[net_mask $net] || [info exists load_gates($net)]} { return {} }
        if {[info exists sram_clocks($net)]} { lappend reached {*}$sram_clocks($net) }
        if {[info exists load_cells($net)]} {
            foreach cell $load_cells($net) { lappend queue {*}$outputs($cell) }
        }
    }
    lsort -unique -integer $reached
}
set macro_gates 0
foreach net [array names load_gates] {
    foreach gate $load_gates($net) {
        if {![info exists gate_mask($gate)]} {
            set gate_mask($gate) $observed
            set reached [gate_srams $gate]
            if {[llength $reached]} {
                incr macro_gates
                set gate_mask($gate) 0
                foreach sram $reached {
                    set gate_mask($gate) [expr {$gate_mask($gate) | [group_bit $sram macro_gate]}]
                }
            }
        }
        add_mask $net $gate_mask($gate)
    }
}
foreach net [array names sram_clocks] {
    add_mask $net $observed
}

proc output_ends {cell} {
    set ends 0
    foreach net $::outputs($cell) {
        set ends [expr {$ends | [net_mask $net]}]
        if {[info exists ::load_cells($net)]} {
            foreach load $::load_cells($net) { set ends [expr {$ends | $::end_mask($load)}] }
        }
    }
    return $ends
}

# reverse topological pass: a logic cell is taken once every logic cell that it loads has been
set ready {}
foreach cell $cells {
    if {$kind_of_cell($cell) ne "logic"} continue
    set pending($cell) 0
    foreach net $outputs($cell) {
        if {[info exists load_cells($net)]} { incr pending($cell) [llength $load_cells($net)] }
    }
    if {!$pending($cell)} { lappend ready $cell }
}
for {set index 0} {$index < [llength $ready]} {incr index} {
    set cell [lindex $ready $index]
    set end_mask($cell) [output_ends $cell]
    foreach net $inputs($cell) {
        if {![info exists driver($net)]} continue
        set source $driver($net)
        if {$kind_of_cell($source) eq "logic" && ![incr pending($source) -1]} { lappend ready $source }
    }
}
if {[llength $ready] != [array size pending]} {
    set looped {}
    foreach cell [array names pending] {
        if {![info exists end_mask($cell)]} { lappend looped $name($cell) }
    }
    give_up "combinational_loop [lindex [lsort $looped] 0] ([llength $looped] cells)"
}

# classes of the logic cells
set sram_pin_bits 0
foreach key [array names group_bits] {
    if {[lindex [split $key ,] 1] ne "macro_gate"} {
        set sram_pin_bits [expr {$sram_pin_bits | $group_bits($key)}]
    }
}
set logic_cells 0
set counted {}
set gate_only 0
set ties 0
set ties_on_srams 0
set loose 0
foreach cell $ready {
    set ends $end_mask($cell)
    if {!$input_pins($cell)} {
        incr ties
        if {$ends && !($ends & $observed)} { incr ties_on_srams }
    } elseif {!$ends} {
        incr loose
    } else {
        incr logic_cells
        if {!($ends & $observed)} {
            if {$ends & $sram_pin_bits} {
                lappend counted $cell
            } else {
                incr gate_only
            }
        }
    }
}

# registers whose outputs reach SRAM inputs alone are still read by the scan shift
set registers 0
set registers_on_srams 0
foreach cell $cells {
    if {$kind_of_cell($cell) ne "register"} continue
    incr registers
    set ends [output_ends $cell]
    if {$ends && !($ends & $observed)} { incr registers_on_srams }
}

# tables
proc by_name {a b} { string compare $::name($a) $::name($b) }
set srams [lsort -command by_name $srams]
set counted [lsort -command by_name $counted]
set groups [lsort -unique [lmap key [array names group_bits] {lindex [split $key ,] 1}]]
foreach sram $srams {
    set sram_mask($sram) 0
    foreach group $groups {
        if {[info exists group_bits($sram,$group)]} {
            set sram_mask($sram) [expr {$sram_mask($sram) | $group_bits($sram,$group)}]
        }
    }
}
set by_ref {}
foreach cell $counted {
    dict incr by_ref $ref($cell)
}
set by_ref [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $by_ref]]
set total [llength $counted]
set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

set stream [open $report_file w]
puts $stream "# combinational cells whose every load path ends at SRAM inputs or macro gate enables, one at least at an SRAM input"
puts $stream "netlist $netlist"
puts $stream "top $top"
puts $stream "srams [llength $srams], macro gates $macro_gates"
puts $stream "combinational cells $logic_cells, tie cells $ties ($ties_on_srams reach SRAM inputs alone), without an ending load $loose"
puts $stream "cells that reach macro gate enables alone, held by test_mode and not counted: $gate_only"
puts $stream "registers $registers, $registers_on_srams of them reach SRAM inputs alone (read by the scan shift, not counted)"
puts $stream "sram_only_cells $total, allowed $limit, $verdict"
puts $stream ""
puts $stream "# by SRAM and pin group, where a cell that reaches several counts in each"
puts $stream [join [list sram master cells {*}$groups] \t]
foreach sram $srams {
    set row [list $name($sram) $ref($sram) 0]
    foreach group $groups {
        lappend row 0
    }
    foreach cell $counted {
        if {!($end_mask($cell) & $sram_mask($sram))} continue
        lset row 2 [expr {[lindex $row 2] + 1}]
        set column 3
        foreach group $groups {
            if {[info exists group_bits($sram,$group)] && ($end_mask($cell) & $group_bits($sram,$group))} {
                lset row $column [expr {[lindex $row $column] + 1}]
            }
            incr column
        }
    }
    puts $stream [join $row \t]
}
puts $stream ""
puts $stream "# by master, the ten largest"
puts $stream [join {master cells} \t]
foreach {master cells_of_master} [lrange $by_ref 0 19] {
    puts $stream [join [list $master $cells_of_master] \t]
}
puts $stream ""
puts $stream "# first 20 cells by name"
puts $stream [join {cell master srams} \t]
foreach cell [lrange $counted 0 19] {
    set reached {}
    foreach sram $srams {
        if {$end_mask($cell) & $sram_mask($sram)} { lappend reached $name($sram) }
    }
    puts $stream [join [list $name($cell) $ref($cell) [join $reached ,]] \t]
}
puts $stream ""
puts $stream "runtime $seconds s"
close $stream

puts "NOTE sram_only_logic [llength $srams] SRAMs, $macro_gates macro gates, $logic_cells combinational cells,\
    $ties tie cells, $loose without an ending load, $seconds s"
puts "NOTE sram_only_logic report $report_file"
puts "CHECK sram_only_logic $total $limit $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
