# release 2.0's 1228.8 MHz grade with the power taken from the drift run; a figure beside the
# release's power, not a goal
include = "signoff/copper_dfe_compact_1228.toml"

[power]
workload = "test=drift"
