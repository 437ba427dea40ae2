set stage [expr {[info exists env(HANDOFF_STAGE)] ? $env(HANDOFF_STAGE) : "12_final"}]
read_db $env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set units {u_adc_capture u_if_mixer u_halfband1 u_halfband2 u_search u_pilot_loop u_carrier0 u_carrier1
    u_axi_regs u_output_lanes u_clock_reset u_mbist_bb u_mbist_core}

proc box_um {box} {
    global scale
    format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]
}

# Registers, SRAMs and the kept clock cells keep the name of their unit, while synthesis names
# the gates between them anew, so a gate takes the unit of the nearest register or SRAM that it
# feeds, and a gate that feeds none takes the unit that feeds it. Clock tree cells drive clock nets.
set unit_of {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} continue
    set name [$inst getName]
    lappend cells $inst
    if {[string match $env(SPARE_CELLS) $name]} {
        dict set unit_of $name "spare cells"
        continue
    }
    set prefix [lindex [split $name .] 0]
    # the collars and observation trees stand apart from the unit of their SRAM
    if {[string match *.u_collar.* $name] || [string match *.u_observation.* $name]} {
        dict set unit_of $name "collars"
        continue
    }
    if {$prefix in $units && $name ne $prefix} {
        dict set unit_of $name $prefix
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set unit_of $name "clock tree"
        }
    }
}

proc spread {queue direction} {
    global unit_of
    set labelled 0
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set unit [dict get $unit_of [$inst getName]]
            if {$unit in {"clock tree" "spare cells"}} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                foreach other [$net getITerms] {
                    if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set neighbour [$other getInst]
                    if {[dict exists $unit_of [$neighbour getName]]} continue
                    if {[[$neighbour getMaster] getType] ni {CORE BLOCK}} continue
                    dict set unit_of [$neighbour getName] $unit
                    lappend next $neighbour
                    incr labelled
                }
            }
        }
        set queue $next
    }
    return $labelled
}

set seeds [lmap inst $cells { expr {[dict exists $unit_of [$inst getName]] ? $inst : [continue]} }]
set back [spread $seeds back]
set seeds [lmap inst $cells { expr {[dict exists $unit_of [$inst getName]] ? $inst : [continue]} }]
set forward [spread $seeds forward]

set stream [open $env(HANDOFF_CELLS) w]
puts $stream "die\t-\t[box_um [$block getDieArea]]"
set counts {}
foreach inst $cells {
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
    set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "cell"}]
    dict incr counts $unit
    puts $stream "$kind\t[expr {$kind eq "macro" ? $name : $unit}]\t[box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $stream "pin\t[$bterm getName]\t[box_um $box]"
        }
    }
}
close $stream
puts "image: [llength $cells] cells, $back by the registers they feed, $forward by the registers that feed them"
dict for {unit count} $counts {
    puts "image: $unit $count"
}
