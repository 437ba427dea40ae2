# setup.tcl reads the slow views without naming a corner, so its reads are steered into each
# corner of TIMING_CORNERS, the fast one taking the FF file of the same library and threshold;
# the SRAMs have one view for all corners
set timing_corners $env(TIMING_CORNERS)
set main_mode [expr {[info exists env(REPORT_MODE)] ? $env(REPORT_MODE) : "func"}]
set scene_modes {}
set_mode $main_mode
define_corners {*}$timing_corners
foreach corner $timing_corners {
    dict set scene_modes $corner $main_mode
}

set corner_files {}
rename read_liberty read_liberty_file
proc read_liberty {file} {
    foreach corner $::timing_corners {
        set path [string map [list _SS_ _[string toupper $corner]_] $file]
        read_liberty_file -corner $corner $path
        dict lappend ::corner_files $corner $path
    }
}
source $env(FLOW_DIR)/setup.tcl
rename read_liberty {}
rename read_liberty_file read_liberty

# the layout's shift constraints join as a second mode, with scenes shift_ss and shift_ff, so that
# repairs also keep hold where the scan clock reaches every register through the muxes and gates
# A SPEF read before the scenes exist does not reach them, so a stage that times routed wires
# names its file here, and it is read again once they do, ahead of the constraints.
proc add_shift_mode {{spef ""}} {
    set_mode shift
    foreach corner $::timing_corners {
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_files $corner]
        dict set ::scene_modes shift_$corner shift
    }
    if {$spef ne ""} {
        read_spef $spef
    }
    read_sdc $::env(LAYOUT_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode $::main_mode
}
