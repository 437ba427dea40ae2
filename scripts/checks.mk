# the project's own checks, beside the sign-off command; included by the Makefile after tools/tools.mk

CHECK_DEF ?= $(BUILD_DIR)/6_1_spares.def
FINAL_DEF ?= $(BUILD_DIR)/final.def
FINAL_NETLIST ?= $(BUILD_DIR)/final.v

CHECK_ENV = BUILD_DIR=$(BUILD_DIR) PNR="$(PNR)" PNR_FLAGS="$(PNR_FLAGS)" SIM="$(SIM) $(SIM_FLAGS)"

.PHONY: check_floorplan check_floorplan_bad final_floorplan final_floorplan_bad scan_shift scan_shift_bad scan_shift_gates targets targets_bad \
	hold_buffers hold_buffers_bad pins pins_bad checks

# floorplan, keep-outs, pins, layers and chains of the stitched placement
check_floorplan: $(BUILD_DIR)/6_1_spares.odb
	CHECK_DEF=$(CHECK_DEF) $(CHECK_ENV) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(CHECK|NOTE)' $(BUILD_DIR)/check_floorplan.log | grep -Ev ' PASS$$'; exit $$status

check_floorplan_bad: $(BUILD_DIR)/6_1_spares.odb
	$(CHECK_ENV) tests/check_floorplan_bad.sh $(CHECK_DEF)

# the same rules on the final layout, where the cells that the tree, repair and the ECO stages
# added must also lie within reach of a spare cluster
final_floorplan:
	CHECK_DEF=$(FINAL_DEF) $(CHECK_ENV) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/final_floorplan.log 2>&1; status=$$?; \
	grep -E '^(CHECK|NOTE)' $(BUILD_DIR)/final_floorplan.log | grep -Ev ' PASS$$'; \
	grep -E '^CHECK spare_distance' $(BUILD_DIR)/final_floorplan.log; exit $$status

final_floorplan_bad:
	$(CHECK_ENV) tests/check_floorplan_bad.sh $(FINAL_DEF)

# the final layout's signal pins are those that the floorplan placed, and the names, order,
# directions and edges of its DEF's and LEF's pins are release 1.4's
PIN_REFERENCE = ref/release_1.4/pins.txt
PIN_LEF ?= $(BUILD_DIR)/views/$(TOP).lef

pins:
	@status=0; \
	python3 scripts/compare_pins.py def $(BUILD_DIR)/2_floorplan.def $(FINAL_DEF) || status=1; \
	python3 scripts/compare_pins.py sides_def $(PIN_REFERENCE) $(FINAL_DEF) || status=1; \
	python3 scripts/compare_pins.py sides_lef $(PIN_REFERENCE) $(PIN_LEF) || status=1; \
	exit $$status

pins_bad:
	tests/pins_bad.sh $(FINAL_DEF) $(PIN_REFERENCE)

# scan shift through every chain of the final netlist
scan_shift:
	$(CHECK_ENV) scripts/scan_shift_sim.sh $(FINAL_NETLIST)

scan_shift_bad:
	$(CHECK_ENV) tests/scan_shift_bad.sh $(FINAL_NETLIST)

# kit clock gates added to a copy of the netlist must open on scan_en, and block the shift without it
scan_shift_gates:
	$(CHECK_ENV) tests/scan_shift_gates.sh $(FINAL_NETLIST)

# targets that sign-off does not measure, on the routed design and its extracted parasitics
targets:
	CORE_PERIOD=$(GRADE_PERIOD) TARGETS_DEF=$(FINAL_DEF) TARGETS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	TARGETS_LOGS=$(BUILD_DIR)/targets$(GRADE_SUFFIX) $(CHECK_ENV) $(PNR) $(PNR_FLAGS) scripts/targets.tcl \
		> $(BUILD_DIR)/targets$(GRADE_SUFFIX).log 2>&1; status=$$?; \
	grep -E '^(CHECK|NOTE|CHECKS)' $(BUILD_DIR)/targets$(GRADE_SUFFIX).log; exit $$status

targets_bad:
	$(CHECK_ENV) tests/targets_bad.sh $(FINAL_DEF)

# hold repair cells on the SRAM inputs of a layout, the final one unless HOLD_DEF names another
HOLD_DEF ?= $(FINAL_DEF)
HOLD_REPORT ?= $(BUILD_DIR)/hold_buffers.txt

hold_buffers:
	HOLD_DEF=$(HOLD_DEF) HOLD_REPORT=$(HOLD_REPORT) $(CHECK_ENV) $(PNR) $(PNR_FLAGS) scripts/hold_buffers.tcl \
		> $(BUILD_DIR)/hold_buffers.log 2>&1; status=$$?; \
	grep -E '^(CHECK|NOTE|FIGURE)' $(BUILD_DIR)/hold_buffers.log; exit $$status

hold_buffers_bad:
	$(CHECK_ENV) tests/hold_buffers_bad.sh $(HOLD_DEF)

checks: check_floorplan scan_shift targets hold_buffers
