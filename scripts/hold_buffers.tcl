# Usage: openroad -no_init -exit scripts/hold_buffers.tcl
# Environment: HOLD_DEF (a layout DEF, default build/final.def), HOLD_REPORT (the table to write,
# default build/hold_buffers.txt), HOLD_PREFIX (name of the hold repair's cells, default hold).
# Counts the cells of hold repair whose fanout reaches an SRAM data, address or control input,
# through combinational cells only, and writes them by SRAM and pin; then writes every cell of
# hold repair once by class, from the netlist and the three clock trees alone.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {key default} {
    if {[info exists ::env($key)] && $::env($key) ne ""} { return $::env($key) }
    return $default
}

proc give_up {message} {
    puts "CHECK hold_buffers_input $message FAIL"
    exit 2
}

set build [file normalize [setting BUILD_DIR $root/build]]
set platform [setting PLATFORM_DIR $env(FLOW_HOME)/platforms/asap7]
set macro_masters [setting MACROS {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}]
set def_file [file normalize [setting HOLD_DEF $build/final.def]]
set report_file [file normalize [setting HOLD_REPORT $build/hold_buffers.txt]]
set prefix [setting HOLD_PREFIX hold]

if {![file exists $def_file]} {
    give_up "no_def $def_file"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]

# SRAM inputs other than the clock
set sram_inputs {}
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        dict set sram_inputs [$iterm getId] [list [$inst getName] [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]]
    }
}
if {!$srams || ![dict size $sram_inputs]} {
    give_up "no_sram_inputs $def_file"
}

# clock nets of the three trees, from each clock mux through buffers, inverters and the kit's
# clock gates, by domain
set tree_muxes {clk_core u_core_mux clk_bb u_bb_mux clk_out u_out_mux}
set clock_nets {}
dict for {domain mux} $tree_muxes {
    set inst [$block findInst u_clock_reset.$mux.u_cell]
    if {$inst eq "NULL" || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
        give_up "no_clock_mux_u_clock_reset.$mux $def_file"
    }
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $clock_nets [$net getId]]} continue
        dict set clock_nets [$net getId] $domain
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {!([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")
                && ![regexp {^(BUF|INV)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}

# since no Liberty is read, a cell with a CLK pin counts as a register
proc sequential {master} {
    expr {[$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL"}
}

proc domain_of {inst} {
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $::clock_nets [[$iterm getNet] getId]]} {
        return off_tree
    }
    return [dict get $::clock_nets [[$iterm getNet] getId]]
}

# what a net reaches through combinational cells: SRAM pins (sram, SRAM, pin group), scan
# inputs, output ports, other register inputs (capture, domain) and clock pins or trees
set reached {}
proc fanout_ends {net} {
    global reached sram_inputs clock_nets
    set id [$net getId]
    if {[dict exists $reached $id]} {
        return [dict get $reached $id]
    }
    dict set reached $id {}
    set ends {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} { lappend ends output_port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $sram_inputs [$iterm getId]]} {
            lappend ends [list sram {*}[dict get $sram_inputs [$iterm getId]]]
        } elseif {[sequential $master]} {
            if {$pin eq "CLK" || [$master isBlock]} {
                lappend ends clock
            } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
                lappend ends scan
            } elseif {$pin eq "D" && [regexp {^(DLL|DHL)} [$master getName]] && [lockup $inst]} {
                lappend ends scan
            } else {
                lappend ends [list capture [domain_of $inst]]
            }
        } else {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[dict exists $clock_nets [[$output getNet] getId]]} {
                    lappend ends clock
                } else {
                    lappend ends {*}[fanout_ends [$output getNet]]
                }
            }
        }
    }
    set ends [lsort -unique $ends]
    dict set reached $id $ends
    return $ends
}

# a lockup latch is one whose output goes to scan inputs alone
proc lockup {latch} {
    set output [$latch findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    expr {[fanout_ends [$output getNet]] eq "scan"}
}

# where a net's fanin cone starts: input ports, registers and SRAMs (launch, domain), tie
# cells, clock nets, or nothing
set started {}
proc fanin_starts {net} {
    global started clock_nets
    set id [$net getId]
    if {[dict exists $started $id]} {
        return [dict get $started $id]
    }
    if {[dict exists $clock_nets $id]} {
        return clock
    }
    dict set started $id {}
    set starts {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "OUTPUT"} { lappend starts input_port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[sequential $master]} {
            lappend starts [list launch [domain_of $inst]]
        } elseif {[string match TIE* [$master getName]]} {
            lappend starts constant
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend starts {*}[fanin_starts [$input getNet]]
                }
            }
        }
    }
    if {![llength $starts]} { set starts undriven }
    set starts [lsort -unique $starts]
    dict set started $id $starts
    return $starts
}

# hold cells by the SRAM pins they reach, and each once by class, the first of: SRAM inputs,
# scan chain links, ports, crossings between domains, one domain, unclassified
set hold_cells 0
set counted 0
set by_pin {}
set by_class {}
set unclassified {}
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    if {![regexp {^[0-9]+$} [string range [$inst getName] [string length $prefix] end]]} continue
    incr hold_cells
    set ends {}
    set starts {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            lappend ends {*}[fanout_ends [$iterm getNet]]
        } elseif {[$iterm isInputSignal]} {
            lappend starts {*}[fanin_starts [$iterm getNet]]
        }
    }
    set ends [lsort -unique $ends]
    set starts [lsort -unique $starts]

    set groups [lmap end [lsearch -all -inline -index 0 $ends sram] {lrange $end 1 2}]
    if {[llength $groups]} {
        incr counted
        foreach group $groups {
            dict incr by_pin $group
        }
        set macros [lsort -unique [lmap group $groups {lindex $group 0}]]
        set pins [lsort -unique [lmap group $groups {lindex $group 1}]]
        dict incr by_class [list sram_inputs "[join $macros +] [join $pins +]"]
        continue
    }
    if {$ends eq "scan"} {
        dict incr by_class {scan_links {between chain neighbours}}
        continue
    }

    # a path through the cell runs from each register of its fanin cone to each of its fanout cone
    set launches [lsort -unique [lmap start [lsearch -all -inline -index 0 $starts launch] {lindex $start 1}]]
    set captures [lsort -unique [lmap end [lsearch -all -inline -index 0 $ends capture] {lindex $end 1}]]

    # a fanin cone can hold registers beside the port, such as those beside rst_n in a reset
    # term of test mode, so the rows give the launching domains too
    set from_port [expr {"input_port" in $starts}]
    set to_port [expr {"output_port" in $ends}]
    if {$from_port || $to_port} {
        set side [expr {$from_port ? ($to_port ? "from input and to output" : "from input") : "to output"}]
        set registers [expr {[llength $launches] ? "with [join $launches { and }] registers" : "alone"}]
        dict incr by_class [list ports "$side $registers"]
        continue
    }

    set directions {}
    foreach launch $launches {
        foreach capture $captures {
            if {$launch ne $capture && "off_tree" ni [list $launch $capture]} { lappend directions "$launch to $capture" }
        }
    }
    if {[llength $directions]} {
        dict incr by_class [list crossings [join $directions ", "]]
    } elseif {[llength $launches] == 1 && $launches eq $captures && $launches ne "off_tree"} {
        dict incr by_class [list one_domain $launches]
    } else {
        dict incr by_class {unclassified {listed below}}
        lappend unclassified [lmap field [list [$inst getName] $starts $ends] {expr {[llength $field] ? $field : "none"}}]
    }
}

# a layout after hold repair has such cells, so none means that the repair named them otherwise
if {!$hold_cells} {
    give_up "no_cells_named_$prefix $def_file"
}

set stream [open $report_file w]
puts $stream "# hold repair cells ($prefix*) whose fanout reaches SRAM inputs, from $def_file"
puts $stream "# a cell that reaches pins of several groups counts once in the total and once in each group"
puts $stream [join {sram pin cells} \t]
foreach group [lsort [dict keys $by_pin]] {
    puts $stream [join [list {*}$group [dict get $by_pin $group]] \t]
}
puts $stream [join [list all all $counted] \t]

puts $stream ""
puts $stream "# every hold repair cell once, in the first class that applies, in this order"
puts $stream [join {class group cells} \t]
foreach class {sram_inputs scan_links ports crossings one_domain unclassified} {
    set rows [lsearch -all -inline -index 0 [lsort [dict keys $by_class]] $class]
    if {![llength $rows]} {
        puts $stream [join [list $class - 0] \t]
    }
    foreach key $rows {
        puts $stream [join [list {*}$key [dict get $by_class $key]] \t]
    }
}
puts $stream [join [list all all $hold_cells] \t]
if {[llength $unclassified]} {
    puts $stream ""
    puts $stream [join {unclassified fanin_starts fanout_ends} \t]
    foreach cell $unclassified {
        puts $stream [join $cell \t]
    }
}
close $stream

puts "NOTE hold_buffers $hold_cells hold cells, $counted reach the inputs of $srams SRAMs; table in $report_file"
foreach class {sram_inputs scan_links ports crossings one_domain unclassified} {
    set cells 0
    foreach key [lsearch -all -inline -index 0 [dict keys $by_class] $class] {
        incr cells [dict get $by_class $key]
    }
    puts "NOTE hold_buffers class $class $cells"
}
foreach cell $unclassified {
    puts "NOTE hold_buffers unclassified [join $cell {; }]"
}
puts "FIGURE hold_buffers_on_sram_inputs $counted"
puts "FIGURE hold_buffers_all $hold_cells"
exit 0
