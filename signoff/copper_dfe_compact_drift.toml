# release 2.0's faster grade with the power taken from the drift run, in which the search and the
# pilot loop work; a figure beside the release's power, not a goal
include = "signoff/copper_dfe_compact.toml"

[power]
workload = "test=drift"
