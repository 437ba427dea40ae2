# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_FLAGS ?=
SYNTH_DERATE ?= 0.15
# lines of the synthesis log that the build prints
SYNTH_SUMMARY ?= FLOW-040|^cells|^area|worst slack

# place and route, running the flow's OpenROAD scripts
PNR ?= laypnr
PNR_FLAGS ?= -exit -no_init

# simulation
SIM ?= poppy
SIM_FLAGS ?= sim

# equivalence
EQUIV ?= eqcheck
EQUIV_FLAGS ?=

# a module run in two states, from random values and from all ones; the module's name follows
SIM_TWO_STATE_RANDOM ?= --two-state=random:1 --two-state-module
SIM_TWO_STATE_ONES ?= --two-state=1 --two-state-module
