# Copper-DFE compact derivative: the specification's limits for the flat top level in the smaller outline

kind = "block"
kit = "asap7"

# planned size 55,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 110000

[limits]
ir_drop_pct = 3

# the specification's power of each SRAM for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 3.0
fakeram7_64x256 = 3.0
fakeram_32x46 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks, setup uncertainty 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.024414]

[[timing.clock]]
name = ["clk_bb"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.010, 0.048828]

[[timing.clock]]
name = ["clk_out"]
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.010, 0.097656]

# forwarded copies of the divided clocks on their output ports
[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.010, 0.048828]
optional = true

[[timing.clock]]
name = ["frm_clk"]
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.010, 0.097656]
optional = true

# scan shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# port budgets in the functional mode, from the mean clock arrival at the registers
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
output_ns = [0.0, 1.40]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

# test ports in the functional mode, against whichever clock times them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# scan shift: every port against the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: one output per carrier every twenty core cycles
[[goal]]
figure = "bench_max_output_interval_cycles"
max = 20.0

# drift workload: reacquisition after loss of lock
[[goal]]
figure = "bench_max_reacquire_us"
max = 20.0

# outline of the compact derivative, twice as wide as tall: 211.14 x 105.57 um (22,290 um2) from 65%
# of the cell and macro area that fixed the first outline, and never more than 394 rows
# (214.92 x 107.46 um, 23,095 um2)
[[goal]]
figure = "die_area_um2"
max = 23100.0
