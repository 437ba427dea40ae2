# The core period of the speed grade, in ps: 739.82 (1351.68 MHz) unless CORE_PERIOD gives another, as
# the sign-off configuration of the 1228.8 MHz grade does (813.8). Every figure below that follows the
# period is derived from it, apart from the setup uncertainties and the ADC budget.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 739.82
}

# Setup uncertainty of a clock: 3% of its period rounded up to 0.01 ps, and never below the 1228.8 MHz
# grade's figure, which the specification's limits hold as the least allowed (24.42, 48.83, 97.66 ps)
proc setup_uncertainty {period least} {
    expr {max($least, ceil(3.0 * $period) / 100.0)}
}

# output pin of a clock mux cell in the clock and reset unit
proc clock_mux_output {mux} {
    get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" u_clock_reset*${mux}*] -filter "direction == output"
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_uncertainty $core_period 24.42] [get_clocks clk_core]

# clk_bb and clk_out are defined on their clock muxes, after the divider registers,
# because the layout is flat and the tree builder fails on a clock on a register output
set bb_mux [clock_mux_output u_bb_mux]
create_generated_clock -name clk_bb -source [get_ports clk_core] -divide_by 2 $bb_mux
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}] 48.83] [get_clocks clk_bb]

set out_mux [clock_mux_output u_out_mux]
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 4 $out_mux
set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $core_period}] 97.66] [get_clocks clk_out]

# forwarded clocks, so that the AXI master and the framer see the block's own divided clocks
create_generated_clock -name axi_aclk -source $bb_mux -master_clock clk_bb -divide_by 1 [get_ports axi_aclk]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}] 48.83] [get_clocks axi_aclk]
create_generated_clock -name frm_clk -source $out_mux -master_clock clk_out -divide_by 1 [get_ports frm_clk]
set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $core_period}] 97.66] [get_clocks frm_clk]

set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: the clock muxes select the functional clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# observation registers held
# The gates of the SRAM input observation registers open on test_mode, which is 0 here by
# construction, so they never pass an edge in func. The timers do not see that from the held
# enable, since the gate's output comes from its latch, so the outputs are held at 0 and the
# observation registers and their XOR trees are not timed in this mode.
set observation_gates [get_cells -filter "ref_name =~ ICG*" *u_observation.u_gate_observe.u_cell]
set_case_analysis 0 [get_pins -of_objects $observation_gates -filter "name == GCLK"]

source constraints/copper_dfe_common.sdc

source /opt/signoff/sdc.tcl

# ADC: the converter's retiming registers are 530 ps away across the die at either grade, so this
# budget does not follow the period
set core_outside [at_mean_arrival clk_core]
set adc_inputs [get_ports {adc_sample0* adc_sample1*}]
set_input_delay {*}$core_outside -max 530 $adc_inputs
set_input_delay {*}$core_outside -min 0 $adc_inputs

# AXI4-Lite
set bb_outside [at_mean_arrival clk_bb]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$bb_outside -max 800 $axi_inputs
set_input_delay {*}$bb_outside -min 0 $axi_inputs
set_output_delay {*}$bb_outside -max 800 $axi_outputs
set_output_delay {*}$bb_outside -min 0 $axi_outputs

# framer
set out_outside [at_mean_arrival clk_out]
set framer_outputs [get_ports {frm_data0* frm_data1* frm_valid0 frm_valid1}]
set_output_delay {*}$out_outside -max 1400 $framer_outputs
set_output_delay {*}$out_outside -min 0 $framer_outputs

# scan ports, which the tester holds still in this mode, get a quarter of the core period
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# rst_n is asynchronous: it clears the synchronizers without a clock, and its release is
# taken by their first stages on any edge, so only its wires are bounded. One baseband period
# covers the synchronizer clear pins and the clear path to the gated handshake outputs.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset, whose release the synchronizers retime
set_false_path -hold -from [get_ports rst_n]
