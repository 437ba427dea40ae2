source $env(FLOW_DIR)/corners.tcl
source $env(FLOW_DIR)/late_procs.tcl
load_stage $env(COLLAR_STAGE)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
estimate_parasitics -global_routing

# The collar's mux sits in front of every SRAM data, address and enable pin, and its compare ends
# at the collar's fail register, so the worst paths into the SRAM pins and into the fail registers
# are the paths through the collars: setup at the slow corner and hold at the fast one, ten each
set sram_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set sram_inputs [get_pins -quiet -of_objects $sram_cells -filter "direction == input && name != clk"]
set fail_registers [get_cells -quiet *u_collar.fail*]
if {[llength $sram_cells] != 9 || ![llength $fail_registers]} {
    error "found [llength $sram_cells] SRAMs and [llength $fail_registers] collar fail registers"
}
set report $env(COLLAR_REPORT)
set stream [open $report w]
puts $stream "paths through the BIST collars, stage $env(COLLAR_STAGE): [llength $sram_inputs] SRAM inputs, [llength $fail_registers] fail registers"
close $stream

proc heading {file text} {
    set stream [open $file a]
    puts $stream "\n== $text"
    close $stream
}

foreach {check corner} {max ss min ff} {
    heading $report "$check delay at $corner, into the SRAM inputs"
    report_checks -path_delay $check -corner $corner -to $sram_inputs -group_path_count 10 \
        -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
    heading $report "$check delay at $corner, into the collar fail registers"
    report_checks -path_delay $check -corner $corner -to [get_pins -of_objects $fail_registers -filter "direction == input"] \
        -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
}
puts "collar: paths written to $report"
