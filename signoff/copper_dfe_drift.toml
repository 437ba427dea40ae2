# the faster grade's configuration with the power taken from the drift run, in which the search and
# the pilot loop work; a figure beside the release's power, not a goal
include = "signoff/copper_dfe.toml"

[power]
workload = "test=drift"
