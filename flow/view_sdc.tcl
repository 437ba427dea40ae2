source $env(FLOW_DIR)/corners.tcl
load_stage 12_final
set ::clock_tree_built 1

set mode $env(REPORT_MODE)
set corner [lindex $timing_corners 0]
set spef $env(BUILD_DIR)/final_$corner.spef
read_spef $spef
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set written $env(BUILD_DIR)/[file tail $env(VIEWS_DIR)]_$mode.$corner.written.sdc
write_sdc $written

# early and late arrival of a clock's rising edge at a register clock pin
proc edge_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "view_sdc: no arrival of $clock at $pin"
    }
    list $early $late
}

# worst path through a port, as sign-off times it: its reconvergence credit, zero where none
proc port_credit {port kind side} {
    set through [expr {$kind eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return 0.0
    }
    sta::time_sta_ui [[lindex $paths 0] check_crpr]
}

# The port budgets count from a register's clock arrival (-reference_pin). The timer takes that
# register's late arrival for the latest input and for output hold, and its early arrival for the
# earliest input and for output setup. These are added in, with the source latency included, so
# that the view names ports and clocks only and the delay counts from the clock's edge at its
# source port. An output path also gets a reconvergence credit for the clock path it shares with
# the reference register, which a plain delay cannot carry, so each port's credit is taken in.
set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\} ]+)\}\]$}
set source [open $written]
set lines [split [read $source] \n]
close $source

set view $env(VIEWS_DIR)/$env(TOP)_${mode}_$corner.sdc
set stream [open $view w]
puts $stream "# $env(TOP), $mode mode, $corner corner: port delays resolved for this corner's parasitics"
set resolved 0
set credited 0
set references {}
set delays {}
foreach line $lines {
    if {[string match "# libraries:*" $line]} continue
    if {![regexp $pattern $line -> command kind delay options reference port]} {
        if {[string match "*-reference_pin*" $line]} {
            error "view_sdc: unresolved line: $line"
        }
        puts $stream $line
        continue
    }
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [string match "*-clock_fall*" $options]} {
        error "view_sdc: no rising clock edge in: $line"
    }
    lassign [edge_arrival $reference $clock] early late
    dict set references $clock $reference [list $early $late]
    set sides [lmap side {max min} { expr {[string match "*-$side*" $options] ? $side : [continue]} }]
    if {![llength $sides]} {
        set sides {max min}
    }
    set others [regsub -all -- { -(max|min)} $options ""]
    foreach side $sides {
        set credit [port_credit $port $kind $side]
        if {$credit != 0} {
            incr credited
        }
        if {$kind eq "input"} {
            set value [expr {$delay + ($side eq "max" ? $late : $early) - $credit}]
        } else {
            set value [expr {$delay - ($side eq "max" ? $early : $late) - $credit}]
        }
        puts $stream [format "%s %.4f %s -source_latency_included -%s \[get_ports {%s}\]" $command $value $others $side $port]
        lappend delays [list $command $kind $value $clock $others $side $port]
        incr resolved
    }
}
close $stream

dict for {clock pins} $references {
    dict for {pin times} $pins {
        puts "views: $mode $corner $clock reference $pin early [format %.2f [lindex $times 0]] late [format %.2f [lindex $times 1]] ps"
    }
}
puts "views: $mode $corner $resolved port delays resolved into $view, $credited with a reconvergence credit"

if {$mode ne "func"} {
    exit 0
}

# The abstract, LEF and Liberty, has no inner pins, so its constraints name ports only. The
# divided clocks become the forwarded clocks on their ports, which carry the same edges, and the
# port delays keep their values. The Liberty relates every arc to clk_core, while the AXI and
# framer registers take only every second and fourth clk_core edge, so the port paths of a
# forwarded clock get a multicycle of its division. The forwarded clocks reach their ports
# through no arc of the Liberty, so their arrival at the port is given as source latency.
set commands {}
set command ""
foreach line $lines {
    append command [string trimright $line "\\"]
    if {[string index $line end] eq "\\"} continue
    lappend commands [regsub -all {\s+} [string trim $command] " "]
    set command ""
}

# divided clocks on inner pins by the port they come from, forwarded clocks by the clock they carry
set divided {}
set forwarded {}
set clock_pattern {^create_generated_clock -name (\S+) -source \[(get_ports|get_pins) \{([^\}]+)\}\] (?:-master_clock \[get_clocks \{([^\}]+)\}\] )?-divide_by (\d+) \[(get_ports|get_pins) \{([^\}]+)\}\]$}
foreach command $commands {
    if {![regexp $clock_pattern $command -> name source_kind source master divide kind target]} continue
    if {$kind eq "get_pins" && $source_kind eq "get_ports"} {
        dict set divided $name [list $source $divide]
    } elseif {$kind eq "get_ports"} {
        dict set forwarded $master [list $name $divide]
    }
}

set abstract $env(VIEWS_DIR)/$env(TOP)_abstract_$corner.sdc
set stream [open $abstract w]
puts $stream "# $env(TOP), $corner corner: constraints at the block's pins for its LEF and Liberty abstract, func mode"
set port_clocks {}
foreach command $commands {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports } $command -> name]} {
        puts $stream $command
        lappend port_clocks $name
    }
}
dict for {inner info} $forwarded {
    lassign $info name divide
    if {![dict exists $divided $inner]} {
        error "view_sdc: $name is forwarded from $inner, which is no divided clock of a port"
    }
    lassign [dict get $divided $inner] root factor
    set total [expr {$factor * $divide}]
    dict set forwarded $inner [list $name $total $root]
    puts $stream "# $name is $inner forwarded to its port, which the Liberty gives no arc, so its arrival there is given"
    puts $stream "create_generated_clock -name $name -source \[get_ports {$root}\] -divide_by $total \[get_ports {$name}\]"
    lappend port_clocks $name
    with_output_to_variable text [list report_arrival -digits 4 [get_ports $name]]
    if {![regexp "\\(($name|$inner) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> - early late]} {
        error "view_sdc: no arrival of $name at its port"
    }
    puts $stream [format "set_clock_latency -source -early %.4f \[get_clocks {%s}\]" $early $name]
    puts $stream [format "set_clock_latency -source -late %.4f \[get_clocks {%s}\]" $late $name]
}
foreach command $commands {
    if {[regexp {^set_(clock_uncertainty|propagated_clock) .*?\{?(\w+)\}?\]?$} $command -> - name] && $name in $port_clocks} {
        puts $stream $command
    }
}

# an input path of a forwarded clock ends on a clk_core check, so it takes the setup
# uncertainty of the forwarded clock
dict for {inner info} $forwarded {
    lassign $info name total root
    foreach command $commands {
        if {[regexp "^set_clock_uncertainty -setup (\\S+) $name\$" $command -> uncertainty]} {
            puts $stream "set_clock_uncertainty -setup $uncertainty -from \[get_clocks {$name}\] -to \[get_clocks {$root}\]"
        }
    }
}

# the Liberty's delay arcs are written without the on-chip variation derates, which its setup
# and hold arcs carry, so the block's derates are set on its cell
foreach command $commands {
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $command -> side factor]} {
        puts $stream "set_timing_derate -cell_delay -$side $factor \[get_lib_cells {$env(TOP)_$corner/$env(TOP)}\]"
    }
}
puts $stream "# case analysis and exceptions of the functional constraints that name ports only"
foreach command $commands {
    if {[regexp {^(set_case_analysis|set_max_delay|set_false_path) } $command] && ![regexp {get_(pins|cells|nets)} $command]} {
        puts $stream $command
    }
}
set multicycle {}
foreach delay $delays {
    lassign $delay command kind value clock others side port
    if {[dict exists $forwarded $clock]} {
        lassign [dict get $forwarded $clock] name total
        set others [string map [list "\{$clock\}" "\{$name\}"] $others]
        dict lappend multicycle [list $name $total $kind] $port
        set clock $name
    } elseif {$clock ni $port_clocks} {
        error "view_sdc: the delay of $port counts from $clock, which the abstract lacks"
    }
    puts $stream [format "%s %.4f %s -source_latency_included -%s \[get_ports {%s}\]" $command $value $others $side $port]
}
dict for {key ports} $multicycle {
    lassign $key name total kind
    set ports [lsort -unique $ports]
    puts $stream "# the Liberty times these ports against clk_core, and their registers take one clk_core edge in $total, as $name does"
    if {$kind eq "input"} {
        puts $stream "set_multicycle_path $total -setup -end -from \[get_ports {$ports}\]"
        puts $stream "set_multicycle_path [expr {$total - 1}] -hold -end -from \[get_ports {$ports}\]"
    } else {
        puts $stream "set_multicycle_path $total -setup -start -to \[get_ports {$ports}\]"
        puts $stream "set_multicycle_path [expr {$total - 1}] -hold -start -to \[get_ports {$ports}\]"
    }
}
close $stream
puts "views: $corner [llength $delays] port delays and [expr {2 * [dict size $multicycle]}] multicycles written into $abstract"
