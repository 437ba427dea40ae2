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

set written $env(BUILD_DIR)/views_$mode.$corner.written.sdc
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
