# Copper-DFE release 1.4.1 at the 1228.8 MHz speed grade (core period 813.8 ps), on the same layout: the coefficient read
# fix made in metal on release 1.4's final layout, with the patched RTL in $eco/src
include = ["signoff/copper_dfe.limits.toml", "signoff/copper_dfe_block.toml"]
design = "$eco/design_1228.json"

[vars]
build = "build"
eco = "build/coef_read_fix"

[files]
synth = "$eco/1_synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/copper_dfe_func.sdc"]
vars = { CORE_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/copper_dfe_shift.sdc"]
vars = { CORE_PERIOD = "813.8" }

# release 1.4's final layout, on which the fix is made in metal alone
[frozen]
start = "$build/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change with spare gates: no cell, clock tree cell or sink, pin or outline changes, and the clock trunks, upper signal layers and grid on M5 to M9 stay; netlist and logic are left out because the spares are connected and the next state of the two ack_q registers changes, which the equivalence checks judge"

# the ECO's own estimate, written before its first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# release 1.3's goal at the 1228.8 MHz grade, kept by both releases 1.4 and 1.4.1
[[goal]]
figure = "power_mw"
max = 57.2
