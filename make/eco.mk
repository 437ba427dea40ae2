# release 1.1: the PILOT_POWER change, made as an ECO on the final database of release 1.0

ECO_NAME = pilot_power
ECO_DIR = $(BUILD_DIR)/$(ECO_NAME)
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCH_DIR = eco/$(ECO_NAME)
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/model.patch $(ECO_PATCH_DIR)/bench.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_COPIED = rtl tb model tests design.json

.PHONY: eco_source

# patched copy of the sources, with the test cases made again by the patched model
$(ECO_DIR)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	$(call stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 model/make_cases.py > make_cases.log
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@ --plusarg +cases=$(ECO_SOURCE)/tests/cases

eco_source: $(ECO_DESIGN)

# the ECO stage on release 1.0's final database, and its GDS
ECO_STAGE = $(FLOW_DIR)/eco_pilot_power.tcl

.PHONY: eco_layout eco_gds

$(ECO_DIR)/eco.stamp: FORCE $(BUILD_DIR)/12_final.odb
	@mkdir -p $(ECO_DIR)
	$(call stamp,$(ECO_STAGE) $(LATE_COMMON) $(BUILD_DIR)/12_final.odb $(BUILD_DIR)/scan_chains.txt)

$(ECO_DIR)/12_final.odb: $(ECO_DIR)/eco.stamp
	@date +%s > $(ECO_DIR)/eco.start
	ECO_START=$(BUILD_DIR)/12_final.odb ECO_SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt ECO_DIR=$(ECO_DIR) \
	$(PNR_RUN) -log $(ECO_DIR)/eco.log $(ECO_STAGE) > /dev/null 2>&1 \
	|| { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^(eco|route|timing|cells):|^Total +[0-9]" $(ECO_DIR)/eco.log || true
	@echo "stage: eco took $$(( $$(date +%s) - $$(cat $(ECO_DIR)/eco.start) )) s"

eco_layout: $(ECO_DIR)/12_final.odb

# every later step of the ECO runs the level's own rules in the ECO's folder, with the patched
# sources; the ECO's final database has no stage stamp there, which is taken as old so that
# the level's own stages are never started in that folder
# the targets script reads the parasitics that the sign-off command extracted, as for release 1.0,
# from the ECO configuration's output folder
ECO_CONFIG = signoff/$(TOP)_$(ECO_NAME).toml
ECO_SIGNOFF_OUT = $(ECO_DIR)/signoff/$(TOP)_$(ECO_NAME)
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) -o $(ECO_DIR)/12_final.stamp ECO_SUBMAKE=1 \
	XPROP_BENCH=$(ECO_SOURCE)/tb/xprop/copper_dfe_xprop_tb.sv LOOP_LATENCY_ROOT=$(abspath $(ECO_SOURCE)) \
	TARGETS_SPEF_DIR=$(abspath $(ECO_SIGNOFF_OUT))/parasitics
ECO_CHECKS = targets scan_shift loop_latency xprop cross_ratio read_views

.PHONY: eco_synth eco_views eco_images eco_signoff eco_equivalence eco_equiv_bad eco_bench eco_checks $(addprefix eco_,$(ECO_CHECKS))

# the patched RTL synthesized alone, which the equivalence check compares with the ECO's netlist.
# It is built like release 1.0's synthesis wherever the text is the same, from the choices that a
# second run of that synthesis reports, so that the unchanged logic keeps its structure.
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) SYNTH_DERATE=$(SYNTH_DERATE)
ECO_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

$(BUILD_DIR)/1_synth_choices.txt: $(BUILD_DIR)/1_synth.v $(SYNTH_CHOICES_SCRIPT)
	$(SYNTH_ENV) SYNTH_FILES="$(RTL_FILES)" $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_CHOICES_SCRIPT) > $@.new \
		2> $(BUILD_DIR)/1_synth_choices.log || { tail -20 $(BUILD_DIR)/1_synth_choices.log; exit 1; }
	mv $@.new $@

$(ECO_DIR)/1_synth.stamp: FORCE $(ECO_DESIGN) $(BUILD_DIR)/1_synth_choices.txt
	$(call stamp,$(ECO_DESIGN) $(shell find $(ECO_SOURCE)/rtl -type f | sort) $(BUILD_DIR)/1_synth_choices.txt \
		$(FUNC_SDC) constraints/copper_dfe_common.sdc $(SYNTH_SCRIPT) $(SYNTH_LIKE_SCRIPT) tools/tools.mk flow/settings.mk,\
		$(SYNTH_SETTINGS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	$(SYNTH_ENV) SYNTH_FILES="$(ECO_FILES)" SYNTH_NETLIST=$@ SYNTH_LIKE=$(BUILD_DIR)/1_synth_choices.txt \
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_LIKE_SCRIPT) > $(ECO_DIR)/1_synth.log 2>&1 \
	|| { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@grep -E "$(SYNTH_LIKE_SUMMARY)" $(ECO_DIR)/1_synth.log

eco_synth: $(ECO_DIR)/1_synth.v

eco_gds: eco_layout
	$(ECO_MAKE) gds

eco_views: eco_source eco_gds
	$(ECO_MAKE) views

# make views writes the views of both releases, 1.0's in $(BUILD_DIR)/views and 1.1's in
# $(ECO_DIR)/views; the ECO's own sub-make runs the level's rule alone
ifndef ECO_SUBMAKE
views: eco_views
endif

# the routed and hand-off pictures of the ECO's database, and the cells that it added
eco_images: eco_layout
	$(ECO_MAKE) late_image handoff_image
	$(PYTHON_EXE) scripts/eco_image.py $(ECO_DIR)/handoff_cells.tsv $(ECO_DIR)/eco.cells.txt $(ECO_DIR)/eco_cells.png \
		--width 900

$(addprefix eco_,$(ECO_CHECKS)): eco_%: $(ECO_DESIGN) eco_layout
	$(ECO_MAKE) $*

eco_read_views: eco_views

eco_checks: $(addprefix eco_,$(ECO_CHECKS))

# the sign-off command on the ECO's configuration
eco_signoff: eco_source eco_synth eco_gds
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) -D build=$(BUILD_DIR) -D eco=$(ECO_DIR) \
		--out $(ECO_SIGNOFF_OUT)

# stand-in for the sign-off equivalence check, which leaves two multipliers of the pilot loop
# undecided (signoff/pending): the ECO's netlist proved equal to the synthesized patched RTL
ECO_EQUIV_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) MACROS="$(MACROS)" EQUIV=$(EQUIV) EQUIV_THREADS=$(THREADS)

eco_equivalence: eco_synth eco_layout
	$(ECO_EQUIV_ENV) $(ECO_EQUIV_SCRIPT) $(ECO_DIR)/final.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/equivalence

# a wrong ECO, one data bit crossed in a copy of the stage, must fail equivalence, both the
# sign-off command's check and its stand-in
eco_equiv_bad: eco_synth eco_gds
	$(ECO_EQUIV_ENV) BUILD_DIR=$(BUILD_DIR) MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" ECO_EQUIVALENCE=$(ECO_EQUIV_SCRIPT) \
		tests/eco_crossed_bit.sh

# in CI: the patched sources and the bench on them, as the ECO's configuration reads them
eco_bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench -D build=$(BUILD_DIR) -D eco=$(ECO_DIR) \
		--out $(ECO_DIR)/signoff_bench
