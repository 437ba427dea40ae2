include = "signoff/copper_dfe.limits.toml"
design = "$eco/design.json"

[vars]
build = "build"
eco = "build/pilot_power"

[files]
synth = "$eco/1_synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# release 1.0's final layout, on which the change is made as an ECO
[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_pilot_loop.power_loaded*"]
reason = "the new flag register power_loaded is a new sink of the clock tree; the filler and decap cells that the new cells replace are not counted by the placement item; netlist and logic are left out because the change adds logic, which the equivalence checks judge, and base_layers because release 1.0 has no spare cells, so new cells replace fill"

# the ECO's own estimate, written before its first run
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/copper_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copper_dfe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["$eco/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["$eco/src/tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["$eco/src/tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and reaches only the two-register synchronizers of the three domains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, so that shift keeps its hold margin"

[[coverage.exclude]]
module = "fft_butterfly"
text = ["if (floor_re) begin", "if (floor_im) begin"]
reason = "the floor case needs a last-stage input of -32768 against 32767, but every FFT value stays within the z bound of about 29,400, because each stage halves the sum and rotates the halved difference"

[[coverage.exclude]]
module = "search"
text = ["default: begin"]
reason = "the state register holds one of the five named codes from reset on, so no input leads to the three unused codes"
