set scan_period 10000.0

# clk_scan reaches every register through the three clock muxes
create_clock -name clk_scan -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# shift mode: the clock muxes select scan_clk and the scan flops take their scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/copper_dfe_common.sdc

# SRAMs held
# In test mode a macro gate's enable and test input are 0 by construction, so no edge reaches an
# SRAM. The timers do not see that from the held pins, since the gate's output comes from its
# latch state, so the gates that clock the SRAMs are held at 0 on their outputs.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set macro_gate_outputs [get_pins -of_objects [get_nets -of_objects $sram_clock_pins] -filter "direction == output"]
set_case_analysis 0 $macro_gate_outputs

source /opt/signoff/sdc.tcl

# every port against the scan clock; rst_n is an ordinary input here, since the
# synchronizers are bypassed in test mode
set scan_outside [at_mean_arrival clk_scan]
set port_budget [expr {0.2 * $scan_period}]
set inputs [get_ports {rst_n adc_sample0* adc_sample1* scan_in* axi_awvalid axi_awaddr* axi_wvalid
    axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set outputs [get_ports {scan_out* axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp* frm_data0* frm_data1* frm_valid0 frm_valid1}]
set_input_delay {*}$scan_outside -max $port_budget $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max $port_budget $outputs
set_output_delay {*}$scan_outside -min 0 $outputs

# the forwarded clock ports carry the scan clock through the divided clock muxes in this mode,
# so they are generated clocks on their ports as in func
proc clock_mux_output {mux} {
    get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" u_clock_reset*${mux}*] -filter "direction == output"
}
create_generated_clock -name axi_aclk -source [clock_mux_output u_bb_mux] -master_clock clk_scan -divide_by 1 [get_ports axi_aclk]
create_generated_clock -name frm_clk -source [clock_mux_output u_out_mux] -master_clock clk_scan -divide_by 1 [get_ports frm_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks {axi_aclk frm_clk}]
set_clock_uncertainty -hold 10 [get_clocks {axi_aclk frm_clk}]
