# synthesis of the flat top for the slow corner
# inputs come from the environment, set by tools.mk

set platform $env(PLATFORM_DIR)
set liberty_dir $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# standard cells, LVT first so that flops and clock buffers are LVT
foreach vt {LVT RVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# macros last, since their views are in ns and pF
foreach macro $env(SYNTH_MACROS) {
    read_liberty $liberty_dir/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, scan and clock gate cells come later,
# and the fractional sizes crowd the pins
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names and stay, so the netlist can be proved against the RTL
set_register_policy keep
set_keep_registers

set rtl_options {}
foreach dir $env(SYNTH_INCLUDES) {
    lappend rtl_options -include $dir
}
read_rtl -top $env(SYNTH_TOP) {*}$rtl_options {*}$env(SYNTH_FILES)
link_design $env(SYNTH_TOP)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# the layout swaps every register for a slower scan flop, and the placed wires and
# derates add more, so register paths are built with this share of margin
set_layout_estimate -figures [list derate $env(SYNTH_DERATE)]

synthesize -effort medium
report_results
report_cell_usage
write_netlist $env(SYNTH_NETLIST)
