# Hold paths into the SRAMs' inputs on the final database, one mode and corner a session.
# Environment: REPORT_MODE (func or shift), REPORT_SDC, TIMING_CORNERS (one corner), SRAM_HOLD_REPORT
# (the table to write). For every SRAM data, address and control input it takes the worst hold path
# and writes the launching register's early clock arrival, the SRAM clock's late arrival (as hold
# times them), the hold slack and the
# hold repair cells (hold*) on that path; then a summary by SRAM and pin group. It says why the hold
# repair put cells where it did: a launch clock early on the SRAM's clock costs hold cells on every bit.
# In shift the SRAM clocks are held, and every input must then be untimed.
source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 12_final
set ::clock_tree_built 1

set hooks tools/late_hooks.tcl
if {[file exists $hooks]} {
    source $hooks
}

set mode $env(REPORT_MODE)
set corner [lindex $timing_corners 0]
set spef $env(BUILD_DIR)/final_$corner.spef
if {![file exists $spef]} {
    puts "sram_hold: no parasitics $spef"
    exit 2
}
read_spef $spef
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set macros {}
foreach inst [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $inst ref_name]]} {
        lappend macros [get_full_name $inst]
    }
}
if {[llength $macros] == 0} {
    puts "sram_hold: no SRAM found"
    exit 2
}

set out [open $env(SRAM_HOLD_REPORT) w]
puts $out "# hold paths into SRAM inputs, mode $mode, corner $corner, from the final database and $spef"
puts $out "# written by flow/sram_hold_paths.tcl; times in ps; sram-launch is the SRAM clock minus the mean launch clock"
puts $out "pin\tstartpoint\tlaunch_clock\tsram_clock\tslack\thold_cells"
set summary {}
set unread 0
foreach macro [lsort $macros] {
    set clock_pin [get_pins $macro/clk]
    set sram_clock [get_property $clock_pin arrival_max_rise]
    foreach group {addr_in ce_in we_in wd_in} {
        foreach pin [get_pins -quiet $macro/${group}*] {
            set paths [find_timing_paths -to $pin -path_delay min]
            if {[llength $paths] == 0} {
                # a pin held by a tie cell has no path; any other pin without one is unread
                set tied 0
                foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                    if {[string match TIE* [get_property [$driver instance] ref_name]]} {
                        set tied 1
                    }
                }
                if {$tied} {
                    puts $out "[get_full_name $pin]\ttied"
                } else {
                    incr unread
                    puts $out "[get_full_name $pin]\tnone"
                }
                continue
            }
            set path [lindex $paths 0]
            set start [get_property $path startpoint]
            set start_name [get_full_name $start]
            set launch ""
            if {[get_property $start direction] eq "output"} {
                set inst [get_name [$start instance]]
                set clk [get_pins -quiet $inst/CLK]
                if {[llength $clk] == 1} {
                    set launch [get_property $clk arrival_min_rise]
                }
            }
            set cells 0
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                if {[string match hold*/Y $name]} {
                    incr cells
                }
            }
            set slack [get_property $path slack]
            set launch_text [expr {$launch eq "" ? "port" : [format %.1f $launch]}]
            puts $out "[get_full_name $pin]\t$start_name\t$launch_text\t[format %.1f $sram_clock]\t[format %.1f $slack]\t$cells"
            set key "$macro $group"
            if {![dict exists $summary $key]} {
                dict set summary $key [list 0 0 0.0 0 1e9 $sram_clock]
            }
            lassign [dict get $summary $key] pins total launch_sum launched worst clock
            incr pins
            incr total $cells
            if {$launch ne ""} {
                set launch_sum [expr {$launch_sum + $launch}]
                incr launched
            }
            set worst [expr {min($worst, $slack)}]
            dict set summary $key [list $pins $total $launch_sum $launched $worst $clock]
        }
    }
}
puts $out ""
puts $out "# by SRAM and pin group: pins, hold cells on the worst paths, mean launch clock, SRAM clock, SRAM clock minus launch, worst slack"
dict for {key value} $summary {
    lassign $value pins total launch_sum launched worst clock
    if {$launched > 0} {
        set mean [expr {$launch_sum / $launched}]
        set line [format "%-36s %4d pins %5d cells  launch %6.1f  sram %6.1f  sram-launch %+6.1f  worst %6.1f" \
            $key $pins $total $mean $clock [expr {$clock - $mean}] $worst]
    } else {
        set line [format "%-36s %4d pins %5d cells  from ports  sram %6.1f  worst %6.1f" $key $pins $total $clock $worst]
    }
    puts $out $line
    puts "sram_hold: $line"
}
close $out

# in shift the SRAM clocks are held, so every input must be untimed there, and none in func
set inputs [llength [get_pins -of_objects [get_cells $macros] -filter "direction == input && name != clk"]]
if {$mode eq "shift" && $unread > 0 && [dict size $summary] == 0} {
    puts "sram_hold: shift: all $unread untied SRAM inputs of $inputs untimed, the SRAM clocks being held"
} elseif {$unread > 0 || $mode eq "shift"} {
    puts "sram_hold: $mode: $unread SRAM inputs have no timed hold path, [dict size $summary] pin groups have one"
    exit 2
}
