# Usage: openroad -no_init -exit scripts/hold_buffers.tcl
# Environment: HOLD_DEF (a layout DEF, default build/final.def), HOLD_REPORT (the table to write,
# default build/hold_buffers.txt), HOLD_PREFIX (name of the hold repair's cells, default hold).
# Counts the cells of hold repair whose fanout reaches an SRAM data, address or control input,
# through combinational cells only, and writes them by SRAM and pin.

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

# SRAM pins that a net reaches through combinational cells; registers, latches, clock gates
# and SRAMs end the search, and since no Liberty is read, a cell with a CLK pin counts as one
set reached {}
proc net_reaches {net} {
    global reached sram_inputs
    set id [$net getId]
    if {[dict exists $reached $id]} {
        return [dict get $reached $id]
    }
    dict set reached $id {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $sram_inputs [$iterm getId]]} {
            lappend pins [$iterm getId]
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[net_reaches [$output getNet]]
            }
        }
    }
    set pins [lsort -unique $pins]
    dict set reached $id $pins
    return $pins
}

# hold cells by the SRAM pins they reach
set hold_cells 0
set counted 0
set by_pin {}
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    if {![regexp {^[0-9]+$} [string range [$inst getName] [string length $prefix] end]]} continue
    incr hold_cells
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins {*}[net_reaches [$iterm getNet]]
        }
    }
    if {![llength $pins]} continue
    incr counted
    foreach group [lsort -unique [lmap pin $pins {dict get $sram_inputs $pin}]] {
        dict incr by_pin $group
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
close $stream
puts "NOTE hold_buffers $hold_cells hold cells, $counted reach the inputs of $srams SRAMs; table in $report_file"
puts "FIGURE hold_buffers_on_sram_inputs $counted"
exit 0
