set views $env(READ_VIEWS_DIR)
set top $env(TOP)
set platform $env(PLATFORM_DIR)
set part $env(READ_PART)

# every read is reported, and the first one that fails ends the session with exit 1
proc step {label body} {
    if {[catch {uplevel 1 $body} message]} {
        puts "READ FAIL $::part $label: [string map {\n " "} $message]"
        exit 1
    }
}

proc view {name} {
    set file $::views/$name
    if {![file exists $file]} {
        error "no file $file"
    }
    return $file
}

# check_setup's findings, and the endpoints that it finds unconstrained, other than a port that
# carries a clock or an end that a path delay bounds (rst_n)
proc stray_endpoints {tag} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    with_output_to_variable setup_check {check_setup -verbose}
    set section ""
    set stray {}
    foreach line [split [string trim $setup_check] \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            puts "READ sdc $tag: $section"
        } elseif {[string trim $line] in $clock_ports} {
            puts "READ   [string trim $line], a clock port"
        } elseif {[string match "*unconstrained endpoint*" $section]} {
            set name [string trim $line]
            set end [get_pins -quiet $name]
            if {![llength $end]} {
                set end [get_ports -quiet $name]
            }
            if {![llength $end] || ![llength [find_timing_paths -to $end -group_path_count 1]]} {
                lappend stray $name
            } else {
                puts "READ   $name, bounded by a path delay"
            }
        } elseif {[string trim $line] ne ""} {
            puts "READ   [string trim $line]"
        }
    }

    # in shift the SRAM clocks are held at 0, so the SRAM inputs and the registers that load from
    # rd_out alone are left untimed on purpose, and in func the same holds for the SRAM input
    # observation registers, whose gates the case holds; any other end stays stray
    set sram_inputs 0
    set sram_loads 0
    set register_inputs 0
    set register_loads 0
    set unheld {}
    foreach name $stray {
        set kind [held_end $name]
        if {$kind eq "sram"} {
            incr sram_inputs
        } elseif {$kind eq "load"} {
            incr sram_loads
        } elseif {$kind eq "register"} {
            incr register_inputs
        } elseif {$kind eq "register_load"} {
            incr register_loads
        } else {
            lappend unheld $name
        }
    }
    if {$sram_inputs || $sram_loads} {
        puts "READ sdc $tag: $sram_inputs SRAM inputs and $sram_loads registers fed from SRAM outputs alone held by the case on the SRAM clocks"
    }
    if {$register_inputs || $register_loads} {
        puts "READ sdc $tag: $register_inputs inputs of observation registers whose clock the case holds at 0 and $register_loads ends launched by them alone"
    }
    if {[llength $unheld]} {
        puts "READ sdc $tag: [llength $unheld] unconstrained endpoints that carry no clock, [lrange $unheld 0 4] ..."
    }
    return $unheld
}

# an SRAM whose clock pin the constraints hold at 0
proc held_sram {inst} {
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
    set clock [get_pins -quiet [$inst getName]/clk]
    expr {[llength $clock] && [sta::pin_sim_logic_value $clock] eq "0"}
}

# an SRAM input observation register whose clock pin the constraints hold at 0, as the func case
# on its gate does; any other register without a clock stays stray
proc held_register {inst} {
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return 0 }
    if {![string match *.u_observation.observed* [$inst getName]]} { return 0 }
    set clock [get_pins -quiet [$inst getName]/CLK]
    expr {[llength $clock] && [sta::pin_sim_logic_value $clock] eq "0"}
}

# sram: an input of a held SRAM; load: a pin whose every start is an output of a held SRAM;
# register and register_load: the same for held observation registers
proc held_end {name} {
    set block [ord::get_db_block]
    set end [get_pins -quiet $name]
    if {![llength $end]} { return "" }
    set inst [$block findInst [get_full_name [$end instance]]]
    if {[held_sram $inst]} { return sram }
    if {[held_register $inst]} { return register }
    set starts [get_fanin -to $end -startpoints_only -flat]
    if {![llength $starts]} { return "" }
    set kinds {}
    foreach start $starts {
        if {[$start is_top_level_port]} { return "" }
        set from [$block findInst [get_full_name [$start instance]]]
        if {[held_sram $from]} {
            dict set kinds load 1
        } elseif {[held_register $from]} {
            dict set kinds register_load 1
        } else {
            return ""
        }
    }
    return [expr {[dict exists $kinds load] ? "load" : "register_load"}]
}

proc um {dbu} {
    format %.3f [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

step "technology LEF" {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
}

# the abstract: LEF and the Liberty of each corner, as the chip's top level sees the block
if {$part eq "abstract"} {
    step "LEF abstract" {
        read_lef [view $top.lef]
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "no macro $top in [view $top.lef]"
        }
    }
    set signal 0
    set supply 0
    set layers {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supply
        } else {
            incr signal
            lappend lef_pins [$mterm getName]
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    set blockages {}
    foreach box [$master getObstructions] {
        dict incr blockages [[$box getTechLayer] getName]
    }
    puts "READ lef $top: class [$master getType], [um [$master getWidth]] x [um [$master getHeight]] um,\
        $signal signal pins, $supply supply pins"
    puts "READ lef pin shapes by layer: $layers"
    puts "READ lef blockages by layer: $blockages"
    if {$signal == 0 || $supply == 0} {
        puts "READ FAIL abstract LEF: pins missing"
        exit 1
    }

    set corners $env(READ_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        step "Liberty $corner" {
            read_liberty -corner $corner [view ${top}_$corner.lib]
            set cell [get_lib_cells -quiet ${top}_$corner/$top]
            if {[llength $cell] != 1} {
                error "no cell $top in library ${top}_$corner"
            }
        }
        set counts {}
        set lib_pins {}
        foreach pin [get_lib_pins ${top}_$corner/$top/*] {
            dict incr counts [get_property $pin direction]
            lappend lib_pins [get_name $pin]
        }
        puts "READ lib ${top}_$corner: ports by direction $counts"

        # the chip's netlist connects the LEF's pins to the Liberty's ports by name
        set only_lef [lmap name $lef_pins { expr {$name in $lib_pins ? [continue] : $name} }]
        set only_lib [lmap name $lib_pins { expr {$name in $lef_pins ? [continue] : $name} }]
        if {[llength $only_lef] || [llength $only_lib]} {
            puts "READ FAIL abstract ${top}_$corner: pins only in the LEF: $only_lef; ports only in the Liberty: $only_lib"
            exit 1
        }
        puts "READ lib ${top}_$corner: the [llength $lib_pins] ports match the LEF pins by name"
    }
    puts "READ abstract done"
    exit 0
}

# the abstract timed at one corner with its constraints, in a netlist that holds the block alone
if {$part eq "abstract_timing"} {
    set corner $env(READ_CORNER)
    step "LEF abstract" {
        read_lef [view $top.lef]
    }
    step "Liberty $corner" {
        read_liberty [view ${top}_$corner.lib]
    }
    set directions {}
    set msb {}
    foreach pin [get_lib_pins ${top}_$corner/$top/*] {
        set name [get_name $pin]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
            dict set msb $name [expr {[dict exists $msb $name] ? max($index, [dict get $msb $name]) : $index}]
        }
        dict set directions $name [get_property $pin direction]
    }
    set netlist [file tempfile path .v]
    puts $netlist "module ${top}_chip ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range [expr {[dict exists $msb $name] ? "\[[dict get $msb $name]:0\] " : ""}]
        puts $netlist "  $direction $range$name;"
    }
    puts $netlist "  $top u_block ([join [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }] {, }]);"
    puts $netlist "endmodule"
    close $netlist
    step "netlist of the block alone" {
        read_verilog $path
        link_design ${top}_chip
    }
    file delete $path
    step "SDC abstract $corner" {
        read_sdc [view ${top}_abstract_$corner.sdc]
    }
    set clocks [lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }]
    puts "READ abstract $corner: clocks [join $clocks {, }]"
    set stray [stray_endpoints "abstract $corner"]
    foreach {kind delay} {setup max hold min} {
        foreach {label through} {inputs -from outputs -to} {
            set ports [expr {$label eq "inputs" ? [all_inputs] : [all_outputs]}]
            set paths [find_timing_paths $through $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set port [expr {$label eq "inputs" ? [lindex [[$path path] pins] end] : [$path pin]}]
            puts [format "READ timing abstract %s %-5s %-7s worst %9.1f ps at %s" $corner $kind $label \
                [sta::time_sta_ui [$path slack]] [get_full_name $port]]
        }
    }
    if {![llength $clocks] || [llength $stray]} {
        puts "READ FAIL abstract $corner: constraints incomplete"
        exit 1
    }
    puts "READ abstract timing $corner done"
    exit 0
}

# flat: the routed netlist with the cells' views, the corner's parasitics and one mode's constraints
set corner $env(READ_CORNER)
set mode $env(READ_MODE)
set tag "$mode $corner"
set kit [string toupper $corner]
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
}
# the SRAMs have one typical view for every corner
foreach macro $env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

step "netlist" {
    read_verilog [view $top.v]
    link_design $top
}
set block [ord::get_db_block]
puts "READ netlist $tag: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    [llength [$block getBTerms]] ports"

step "SPEF $corner" {
    read_spef [view ${top}_$corner.spef]
}
step "SDC $mode $corner" {
    read_sdc [view ${top}_${mode}_$corner.sdc]
}

# the SDC sets port loads, which are timed with the parasitics once these are read again
step "SPEF $corner, again" {
    read_spef [view ${top}_$corner.spef]
}
# an output pin that drives nothing has no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "READ FAIL $part parasitic annotation unread"
    exit 1
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
        incr unannotated
    }
}
puts "READ spef $tag: $unannotated drivers with loads lack parasitics, [expr {$listed - $unannotated}] drive nothing"

set clocks [lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }]
puts "READ sdc $tag: clocks [join $clocks {, }]"
set stray [stray_endpoints $tag]

# timing summary, worst slack per clock group; a path's pins run from its end back to the clock
proc start_pin {path} {
    set start ""
    foreach pin [[$path path] pins] {
        if {[sta::is_clock $pin]} break
        set start $pin
    }
    return $start
}
foreach {kind delay} {setup max hold min} {
    foreach group [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        puts [format "READ timing %s %-5s %-9s worst %9.1f ps  %s -> %s" $tag $kind $group \
            [sta::time_sta_ui [$path slack]] [get_full_name [start_pin $path]] [get_full_name [$path pin]]]
    }
    puts [format "READ timing %s %-5s all       worst %9.1f ps" $tag $kind [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
if {$unannotated > 0} {
    puts "READ FAIL $part $tag: parasitics incomplete"
    exit 1
}
if {![llength $clocks] || [llength $stray]} {
    puts "READ FAIL $part $tag: constraints incomplete"
    exit 1
}
puts "READ flat $tag done"
exit 0
