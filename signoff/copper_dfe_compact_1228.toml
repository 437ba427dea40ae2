# Copper-DFE release 2.0 at the 1228.8 MHz speed grade (core period 813.8 ps), on the layout of the
# faster grade; $build/design_1228.json is design.json with the core clock at 0.8138 ns, written by
# scripts/grade_design.py
include = ["signoff/copper_dfe_compact.limits.toml", "signoff/copper_dfe_block.toml", "signoff/copper_dfe_files.toml"]
design = "$build/design_1228.json"

# the constraints take the grade's core period from CORE_PERIOD (ps); the divided clocks, the scan
# ports' budgets and the reset pin's bound follow it
[[mode]]
name = "func"
sdc = ["constraints/copper_dfe_func.sdc"]
vars = { CORE_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/copper_dfe_shift.sdc"]
vars = { CORE_PERIOD = "813.8" }

# release 1.3's goal at the 1228.8 MHz grade, which release 2.0 keeps on the same layout, not a
# limit of the specification: release 1.2's power goal, at least 20% below release 1.1's 71.5 mW
[[goal]]
figure = "power_mw"
max = 57.2
