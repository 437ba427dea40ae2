# stuck-at faults on one input pin of each SRAM and on two collar pattern nets, each forced in one
# capture of a scan test, against the fault-free unload, on NETLIST and CHAINS as for the other
# netlist benches. Before the full layout it runs on the global route stage's netlist:
# make sram_inputs NETLIST=build/9_global_route.v
SRAM_INPUTS_DIR = $(BUILD_DIR)/sram_inputs

.PHONY: sram_inputs sram_inputs_bad

sram_inputs:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) scripts/sram_inputs_sim.sh $(NETLIST) $(CHAINS) \
		$(SRAM_INPUTS_DIR)

# the same bench on release 2.1's final netlist, which has no observation registers, must fail at
# every pin fault. No build here makes release 2.1's layout, so its final netlist and chain listing
# must be given as SRAM_INPUTS_BAD_NETLIST and SRAM_INPUTS_BAD_CHAINS, and the target fails without them.
SRAM_INPUTS_BAD_NETLIST ?=
SRAM_INPUTS_BAD_CHAINS ?=

sram_inputs_bad:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) tests/sram_inputs_bad.sh "$(SRAM_INPUTS_BAD_NETLIST)" \
		"$(SRAM_INPUTS_BAD_CHAINS)"
