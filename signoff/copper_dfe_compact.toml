# Copper-DFE release 2.0, the compact derivative, at the 1351.68 MHz speed grade (core period 739.82 ps)
include = ["signoff/copper_dfe_compact.limits.toml", "signoff/copper_dfe_block.toml", "signoff/copper_dfe_files.toml"]
design = "design.json"

# the constraints take the grade's core period from CORE_PERIOD (ps); the divided clocks, the scan
# ports' budgets and the reset pin's bound follow it
[[mode]]
name = "func"
sdc = ["constraints/copper_dfe_func.sdc"]
vars = { CORE_PERIOD = "739.82" }

[[mode]]
name = "shift"
sdc = ["constraints/copper_dfe_shift.sdc"]
vars = { CORE_PERIOD = "739.82" }

# release 1.3's goals, which release 2.0 keeps at the faster grade, not limits of the specification:
# the core period, and the sustained workload's power at release 1.2's energy per sample, with the
# SRAMs' 27 mW and the leakage held fixed: (57.2 - 27 - 1.24) x 1.1 + 28.24 = 60.1 mW
[[goal]]
figure = "period_ns"
max = 0.73982

[[goal]]
figure = "power_mw"
max = 60.1
