source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage 12_final
set ::clock_tree_built 1

set corner [lindex $timing_corners 0]
set spef $env(BUILD_DIR)/final_$corner.spef
read_spef $spef
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# register or SRAM pin group of a path end: bit indices and the synthesis suffix taken off
proc group_name {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set instance [get_full_name [$pin instance]]
    set master [get_property [$pin instance] ref_name]
    set base [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $instance {}] {}]
    if {[string match fakeram* $master]} {
        return "$base/[regsub -all {\[[0-9]+\]} [get_name $pin] {}]"
    }
    if {[get_name $pin] eq "SI"} {
        return "$base (scan input)"
    }
    return $base
}

# the path's pins run from its end back through the data to the launching clock
proc data_start {path} {
    set start ""
    foreach pin [[$path path] pins] {
        if {[sta::is_clock $pin]} break
        set start $pin
    }
    return $start
}

set table $env(CROSS_RATIO_TSV)
set stream [open $table w]
set count 0
foreach {from to} {clk_core clk_bb clk_bb clk_core clk_core clk_out clk_out clk_core clk_bb clk_out clk_out clk_bb} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint]
        foreach path $paths {
            set start [data_start $path]
            if {$start eq ""} {
                error "cross_ratio: no data start on a path to [get_full_name [$path pin]]"
            }
            set slack [format %.1f [sta::time_sta_ui [$path slack]]]
            puts $stream [join [list $from $to $corner $check [group_name $start] [group_name [$path pin]] \
                [get_full_name $start] [get_full_name [$path pin]] $slack] \t]
            incr count
        }
        puts "cross: $from -> $to $corner $check [llength $paths] paths"
    }
}

# each SRAM's clock lead on its domain's register mean, which the paths that end at it give up
foreach domain [dict keys $clock_muxes] {
    set spread [clock_insertion $domain $corner]
    if {![llength $spread]} continue
    set mean [lindex $spread 2]
    foreach pin [domain_srams $domain] {
        set time [clock_arrival $pin $domain $corner]
        if {$time eq ""} {
            error "cross_ratio: no arrival of $domain at [get_full_name $pin]"
        }
        puts $stream [join [list clock $domain $corner lead [get_full_name [$pin instance]] - [get_full_name $pin] - \
            [format %.1f [expr {$mean - $time}]]] \t]
        incr count
    }
}
close $stream
puts "cross: $corner $count path ends written to $table"
