# Usage: openroad -no_init -exit scripts/targets.tcl
# Reads TARGETS_DEF (build/final.def) and SS.spef and FF.spef from TARGETS_SPEF_DIR (signoff's parasitics folder),
# else the flow's build/final_ss.spef and final_ff.spef; TARGETS_PARASITICS=placement estimates them instead.
# Each mode and corner is timed in a session of its own.

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc setting {key default} {
    if {[info exists ::env($key)] && $::env($key) ne ""} { return $::env($key) }
    return $default
}

set build [file normalize [setting BUILD_DIR $root/build]]
set platform [setting PLATFORM_DIR $env(FLOW_HOME)/platforms/asap7]
set macro_masters [setting MACROS {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}]
set def_file [file normalize [setting TARGETS_DEF $build/final.def]]
set spef_dir [file normalize [setting TARGETS_SPEF_DIR $build/signoff/copper_dfe_compact/parasitics]]
set parasitics [setting TARGETS_PARASITICS spef]
set modes [list func [setting TARGETS_FUNC_SDC constraints/copper_dfe_func.sdc] shift [setting TARGETS_SHIFT_SDC constraints/copper_dfe_shift_layout.sdc]]
set corners {SS FF}

set failures 0
proc check {name value limit ok} {
    global failures
    puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} { incr failures }
}

proc read_views {} {
    global platform macro_masters def_file
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
}

proc ps {value} { format %.1f $value }

# signoff's extraction first, then the flow's own
proc spef_file {corner} {
    global spef_dir build
    foreach file [list $spef_dir/$corner.spef $build/final_[string tolower $corner].spef] {
        if {[file exists $file]} { return $file }
    }
    return ""
}

if {![file exists $def_file]} {
    puts "CHECK targets_input no_def $def_file FAIL"
    exit 2
}

# clock pins on the three trees, from each clock mux through buffers, inverters and the kit's
# clock gates, by domain: registers, registers behind gates and SRAMs; the divider registers hang
# on the core tree but are none of its sinks
set tree_muxes {clk_core u_core_mux clk_bb u_bb_mux clk_out u_out_mux}
# spare flip-flops have their clock tied, and join a tree only when a fix uses one
set skip [concat [setting SCAN_EXCLUDE u_clock_reset.u_div*] [setting SPARE_CELLS spare_*]]
proc excluded {name} {
    foreach pattern $::skip {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
# the SRAM input observation registers, whose gates the functional constraints hold closed (the
# constraints' own variable for those gates has another name)
set observation_gate_pattern *.u_observation.u_gate_observe.u_cell
proc tree_sinks {} {
    set block [ord::get_db_block]
    set found {}
    dict for {domain mux} $::tree_muxes {
        set inst [$block findInst u_clock_reset.$mux.u_cell]
        if {$inst eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
        set queue [list [list [[$inst findITerm Y] getNet] 0 register]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net gated kind
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [$cell getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    dict lappend found $domain [list [$cell getName]/$pin sram $gated]
                } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                    set output [[$cell findITerm GCLK] getNet]
                    set behind [expr {[string match $::observation_gate_pattern [$cell getName]] ? "observed" : $kind}]
                    if {$output ne "NULL"} { lappend queue [list $output 1 $behind] }
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] $gated $kind]
                        }
                    }
                } elseif {$pin eq "CLK" && ![excluded [$cell getName]]} {
                    dict lappend found $domain [list [$cell getName]/$pin $kind $gated]
                }
            }
        }
    }
    return $found
}

# one mode at one corner
if {[info exists env(TARGETS_MODE)]} {
    set mode $env(TARGETS_MODE)
    set corner $env(TARGETS_CORNER)
    set tag $mode.$corner

    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_views

    proc load_parasitics {} {
        global parasitics platform corner
        if {$parasitics eq "placement"} {
            source $platform/setRC.tcl
            estimate_parasitics -placement
        } else {
            read_spef [spef_file $corner]
        }
    }
    load_parasitics
    if {$parasitics eq "placement"} {
        puts "NOTE $tag parasitics estimated from placement, one RC set for both corners"
    } else {
        puts "NOTE $tag parasitics from [spef_file $corner]"
    }

    # the routed design has its tree, so port budgets count from the mean register arrival
    set ::clock_tree_built 1
    cd $root
    read_sdc [dict get $modes $mode]
    set_propagated_clock [all_clocks]

    # the SDC's port loads came after the parasitics, which are read again so that they count
    load_parasitics

    # sinks of each clock's trees, and the registers that the timer gives the clock. In func the
    # SRAM clock pins count for skew and insertion but not for the mean, as the port budgets take
    # it; in shift they must see no edge, and the figures count the register clock pins alone.
    set block [ord::get_db_block]
    set sinks_by_domain [tree_sinks]
    proc sinks {clock} {
        global sinks_by_domain tree_muxes
        set domains [expr {[dict exists $tree_muxes $clock] ? [list $clock] : [dict keys $tree_muxes]}]
        set found {}
        foreach domain $domains {
            if {![dict exists $sinks_by_domain $domain]} continue
            foreach sink [dict get $sinks_by_domain $domain] {
                lassign $sink name kind gated
                lappend found [list [get_pins $name] $kind $gated]
            }
        }
        return $found
    }
    proc timed_registers {clock} {
        set names {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set name [get_full_name [$pin instance]]
            set inst [$::block findInst $name]
            if {[excluded $name] || ($inst ne "NULL" && [[$inst getMaster] isBlock])} continue
            lappend names [get_full_name $pin]
        }
        return $names
    }

    # latency of the rising clock edge at a pin: late, early, and midway
    proc latency {pin} {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} { return {} }
        list $late $early [expr {($late + $early) / 2.0}]
    }

    # SRAMs whose inputs come from a port by logic alone; these end port paths
    set port_srams {}
    if {$mode eq "func"} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set inputs {}
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {[get_name $pin] ne "clk"} { lappend inputs $pin }
            }
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                if {[$start is_top_level_port] && [sta::pin_sim_logic_value $start] ni {0 1} && \
                    ![llength [get_clocks -quiet [get_name $start]]]} {
                    dict set port_srams [$inst getName]/clk [get_name $start]
                }
            }
        }
    }

    set limits {clk_core 350 clk_bb 420 clk_out 420}
    set clocks [expr {$mode eq "func" ? {clk_core clk_bb clk_out} : {clk_scan}}]
    set means {}
    foreach clock $clocks {
        set found [sinks $clock]
        set worst -1e9
        set low 1e9
        set high -1e9
        set total 0.0
        set registers 0
        set gated 0
        set unread {}
        set sram_times {}
        set on_trees {}
        set held {}
        set clocked {}
        set observed {}
        set observed_clocked {}
        foreach sink $found {
            lassign $sink pin kind behind
            set name [get_full_name $pin]
            set times [latency $pin]

            # in shift the SRAMs are held by their gates, and count for no figure
            if {$mode eq "shift" && $kind eq "sram"} {
                lappend held $name
                if {[llength $times]} { lappend clocked $name }
                continue
            }

            # in func the observation registers are held by the case on their gates, and count
            # for no figure either; in shift they are registers like the others
            if {$kind eq "observed"} {
                if {$mode eq "func"} {
                    dict set observed $name 1
                    if {[llength $times]} { lappend observed_clocked $name }
                    continue
                }
                set kind register
            }
            if {![llength $times]} {
                lappend unread $name
                continue
            }
            lassign $times late early middle
            set worst [expr {max($worst, $late)}]
            set low [expr {min($low, $middle)}]
            set high [expr {max($high, $middle)}]
            if {$kind eq "sram"} {
                dict set sram_times $name $middle
                continue
            }
            dict set on_trees $name 1
            set total [expr {$total + $middle}]
            incr registers
            if {$behind} { incr gated }
        }
        set counted [expr {[llength $found] - [llength $held] - [dict size $observed]}]
        set read [expr {$counted - [llength $unread]}]
        check clock_pins_read.$tag.$clock $read/$counted all [expr {$read > 0 && ![llength $unread]}]
        if {$mode eq "shift"} {
            set srams [llength [lsearch -all -inline -exact [lmap sink $found {lindex $sink 1}] sram]]
            check srams_held.$tag.$clock [expr {[llength $held] - [llength $clocked]}]/$srams all \
                [expr {$srams > 0 && ![llength $clocked]}]
            if {[llength $clocked]} {
                puts "NOTE $tag $clock: clocked SRAMs [lrange $clocked 0 8]"
            }
        }
        if {[llength $unread]} {
            puts "NOTE $tag $clock: no rising edge at [lrange $unread 0 4]"
        }
        if {$mode eq "func" && [dict size $observed]} {
            check observation_held.$tag.$clock [expr {[dict size $observed] - [llength $observed_clocked]}]/[dict size $observed] \
                all [expr {![llength $observed_clocked]}]
        }

        # every register that the timer clocks by this clock hangs on its trees
        set off {}
        foreach name [timed_registers $clock] {
            if {![dict exists $on_trees $name] && ![dict exists $observed $name]} { lappend off $name }
        }
        check registers_on_trees.$tag.$clock [llength $off] 0 [expr {![llength $off]}]
        if {[llength $off]} {
            puts "NOTE $tag $clock: off the trees [lrange $off 0 4]"
        }
        if {!$registers} continue
        set mean [expr {$total / $registers}]
        dict set means $clock $mean
        set skew [expr {$high - $low}]
        puts "NOTE $tag $clock: $registers register clock pins ($gated behind clock gates) and\
            [dict size $sram_times] SRAM clock pins, mean register arrival [ps $mean] ps"

        # limits bind at the slow corner over every sink; the fast one is reported
        set judged [expr {$corner eq "SS"}]
        if {[dict exists $limits $clock]} {
            set limit [dict get $limits $clock]
            check insertion.$tag.$clock [ps $worst]ps [expr {$judged ? "${limit}ps" : "report"}] \
                [expr {!$judged || $worst <= $limit}]
        } else {
            check insertion.$tag.$clock [ps $worst]ps report 1
        }
        check skew.$tag.$clock [ps $skew]ps [expr {$judged ? "80ps" : "report"}] [expr {!$judged || $skew <= 80}]

        # SRAM clocks against the register mean; one that ends port paths is held to the port skew
        # bar at every corner
        dict for {name time} $sram_times {
            set offset [expr {$time - $mean}]
            if {[dict exists $port_srams $name]} {
                check sram_offset.$tag.$name [ps $offset]ps +-30ps [expr {abs($offset) <= 30}]
            } else {
                puts "NOTE $tag $clock: SRAM $name at [ps $offset] ps from the register mean"
            }
        }
    }

    # offsets between the domains' mean arrivals
    if {$mode eq "func" && [dict size $means] == 3} {
        foreach {late early} {clk_bb clk_core clk_out clk_core clk_out clk_bb} {
            set offset [expr {[dict get $means $late] - [dict get $means $early]}]
            check offset.$tag.$late-$early [ps $offset]ps report 1
        }
    }

    # forwarded clocks at their ports against the mean register arrival of their domain
    if {$mode eq "func"} {
        foreach {port clock} {axi_aclk clk_bb frm_clk clk_out} {
            with_output_to_variable text [list report_arrival [get_ports $port]]
            set pattern "\\(($port|$clock) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
            if {![regexp $pattern $text -> - early late] || ![dict exists $means $clock]} {
                check forwarded.$tag.$port unread 30ps 0
                continue
            }
            set arrival [expr {($early + $late) / 2.0}]
            set offset [expr {$arrival - [dict get $means $clock]}]
            check forwarded.$tag.$port [ps $offset]ps +-30ps [expr {abs($offset) <= 30}]
        }
    }

    puts "SESSION $tag done"
    exit 0
}

# the sessions, side by side
set logs [file normalize [setting TARGETS_LOGS [file join $build targets]]]
file mkdir $logs
set running {}
set chosen [setting TARGETS_MODES {func shift}]
foreach {mode sdc} $modes {
    foreach corner $corners {
        if {$mode ni $chosen} {
            check session.$mode.$corner left_out ran 0
            continue
        }
        if {$parasitics ne "placement" && [spef_file $corner] eq ""} {
            check session.$mode.$corner no_spef $spef_dir/$corner.spef 0
            continue
        }
        set ::env(TARGETS_MODE) $mode
        set ::env(TARGETS_CORNER) $corner
        set log [file join $logs $mode.$corner.log]
        set command {exec "$0" -no_init -exit "$1" > "$2" 2>&1}
        lappend running $mode $corner $log [open |[list sh -c $command [info nameofexecutable] $script $log] r]
    }
}
foreach {mode corner log channel} $running {
    catch {close $channel}
    set stream [open $log]
    set text [read $stream]
    close $stream
    foreach line [split $text \n] {
        if {[string match "CHECK *" $line] || [string match "NOTE *" $line]} {
            puts $line
            if {[string match "* FAIL" $line]} { incr failures }
        }
    }
    set done [string match "*SESSION $mode.$corner done*" $text]
    check session.$mode.$corner [expr {$done ? "ran" : "crashed"}] ran $done
}
array unset ::env TARGETS_MODE
array unset ::env TARGETS_CORNER

# SLVT share and utilization, from the layout alone
read_views
set block [ord::get_db_block]

# every register, latch and SRAM clock pin of the layout hangs on one of the three trees
set on_trees {}
set counts {register 0 sram 0 gated 0}
dict for {domain found} [tree_sinks] {
    foreach sink $found {
        lassign $sink name kind gated
        dict set on_trees $name 1
        dict incr counts $kind
        if {$gated} { dict incr counts gated }
    }
}
set missing {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        incr gates
        continue
    }
    set pin [expr {[$master isBlock] ? "clk" : "CLK"}]
    if {[$master findMTerm $pin] eq "NULL" || [excluded [$inst getName]]} continue
    if {![dict exists $on_trees [$inst getName]/$pin]} { lappend missing [$inst getName]/$pin }
}
puts "NOTE clock sinks on the trees: [dict get $counts register] registers, [dict get $counts gated] of the sinks\
    behind $gates clock gates, [dict get $counts sram] SRAMs"
check clock_sinks_off_trees [llength $missing] 0 [expr {![llength $missing] && [dict get $counts register] > 0}]
if {[llength $missing]} {
    puts "NOTE off the trees: [lrange $missing 0 4]"
}
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check slvt_share_pct [format %.1f $share] 32 [expr {$cells > 0 && $share <= 32.0}]
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {![info exists env(UTILIZATION_LIMIT)]} {
    check utilization_pct [format %.1f $utilization] no_limit_set 0
} else {
    set limit $env(UTILIZATION_LIMIT)
    check utilization_pct [format %.1f $utilization] 40-$limit [expr {$utilization >= 40 && $utilization <= $limit}]
}

# pilot loop latency, from its bench or its last log
set loop_log [setting TARGETS_LOOP_LOG $build/loop_latency/run.log]
if {[info exists env(SIM)] && $env(SIM) ne ""} {
    set ::env(BUILD_DIR) $build
    catch {exec bash $root/scripts/loop_latency.sh >@stdout 2>@stderr}
}
set latency ""
if {[file exists $loop_log]} {
    set stream [open $loop_log]
    foreach line [split [read $stream] \n] {
        regexp {^FIGURE loop_latency_cycles (\d+)$} $line -> latency
    }
    close $stream
}
if {$latency eq ""} {
    check loop_latency_cycles unread 96 0
} else {
    check loop_latency_cycles $latency 96 [expr {$latency <= 96}]
}

puts "CHECKS [expr {$failures ? "FAIL" : "PASS"}] $failures failed"
exit [expr {$failures ? 1 : 0}]
