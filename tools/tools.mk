# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_FLAGS ?=
SYNTH_DERATE ?= 0.15
# an ECO's synthesis, built like the frozen design's run from that run's choices
SYNTH_CHOICES_SCRIPT ?= tools/synth_choices.tcl
SYNTH_LIKE_SCRIPT ?= tools/synth_like.tcl
# lines of the synthesis log that the build prints, and for an ECO's synthesis how many operators
# followed the earlier run's choices
SYNTH_SUMMARY ?= FLOW-040|^cells|^area|worst slack
SYNTH_LIKE_SUMMARY ?= FLOW-063|^cells|^area|worst slack

# place and route, running the flow's OpenROAD scripts
PNR ?= laypnr
PNR_FLAGS ?= -exit -no_init

# simulation
SIM ?= poppy
SIM_FLAGS ?= sim

# equivalence
EQUIV ?= eqcheck
EQUIV_FLAGS ?=
# the ECO's netlist against the synthesized patched RTL, where the sign-off command's own
# comparison leaves the restructured multipliers undecided
ECO_EQUIV_SCRIPT ?= tools/eco_equivalence.sh
