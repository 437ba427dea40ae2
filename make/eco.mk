# release 1.4.1: the coefficient read fix, made in metal on the final database of release 1.4

ECO_NAME = coef_read_fix
ECO_DIR = $(BUILD_DIR)/$(ECO_NAME)
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = eco/$(ECO_NAME)/rtl.patch
ECO_DESIGN = $(ECO_DIR)/design.json

include flow/settings_eco.mk
ECO_SETTINGS = ECO_REGISTERS ECO_REGISTER_COUNT ECO_RESET_SOURCE ECO_SPARE_GATE ECO_NET_PREFIX ECO_TOP_LAYER ECO_SIGNAL_LAYERS
export ECO_DIR $(ECO_SETTINGS)

.PHONY: eco_source eco_synth eco_layout eco_masks eco_masks_bad eco_checks eco_bench

# patched copy of the RTL, and the design file that names it
$(ECO_DIR)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	$(call stamp,$(ECO_PATCHES) scripts/eco_design.py $(DESIGN_JSON) $(RTL_FILES),)

$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO_SOURCE) $@

$(ECO_DIR)/design_1228.json: $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py $< 0.8138 $@

eco_source: $(ECO_DESIGN) $(ECO_DIR)/design_1228.json

# the patched RTL synthesized by the project's synthesis script, which the sign-off equivalence
# check compares with the ECO's netlist
ECO_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

$(ECO_DIR)/1_synth.stamp: FORCE $(ECO_DESIGN)
	$(call stamp,$(ECO_DESIGN) $(ECO_PATCHES) $(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DERATE=$(SYNTH_DERATE) SYNTH_NETLIST=$@ \
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(ECO_DIR)/1_synth.log 2>&1 \
	|| { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(ECO_DIR)/1_synth.log

eco_synth: $(ECO_DIR)/1_synth.v

# the ECO in four steps: the connections on release 1.4's final database, the held-mask routing
# from its DEF, the splice into a copy of that DEF, and the final database read from the result
ECO_COMMON = $(LAYOUT_COMMON) make/eco.mk flow/settings_eco.mk

$(ECO_DIR)/connect.stamp: FORCE $(BUILD_DIR)/12_final.odb
	@mkdir -p $(ECO_DIR)
	$(call stamp,$(FLOW_DIR)/eco_coef_read.tcl $(ECO_COMMON) $(FUNC_SDC) constraints/copper_dfe_common.sdc \
		$(BUILD_DIR)/12_final.odb,$(ECO_SETTINGS))

$(ECO_DIR)/eco_connected.def: $(ECO_DIR)/connect.stamp
	ECO_START=$(BUILD_DIR)/12_final.odb $(PNR_RUN) -log $(ECO_DIR)/connect.log $(FLOW_DIR)/eco_coef_read.tcl \
		> /dev/null 2>&1 || { tail -30 $(ECO_DIR)/connect.log; exit 1; }
	@grep -E "^eco:" $(ECO_DIR)/connect.log

$(ECO_DIR)/route.stamp: FORCE $(ECO_DIR)/eco_connected.def
	$(call stamp,$(FLOW_DIR)/eco_coef_route.tcl $(ECO_COMMON) $(ECO_DIR)/eco_connected.def $(ECO_DIR)/eco_nets.txt,\
		$(ECO_SETTINGS) ROUTE_THREADS)

# a branch that leaves a fault against a held net is routed again from its leaf's next pin, up to
# ECO_ROUTE_TRIES sessions, each from the DEF
ECO_ROUTE_TRIES = 4

$(ECO_DIR)/eco_routed.def: $(ECO_DIR)/route.stamp
	@date +%s > $(ECO_DIR)/route.start
	@rank=""; for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
		rm -f $(ECO_DIR)/eco_retry.txt; \
		echo "eco: routing session $$try, later pins: $${rank:-none}"; \
		if ECO_JOIN_RANK="$$rank" $(PNR_RUN) -log $(ECO_DIR)/route.log $(FLOW_DIR)/eco_coef_route.tcl > /dev/null 2>&1; then \
			grep -E "^eco:" $(ECO_DIR)/route.log; \
			echo "stage: eco routing took $$(( $$(date +%s) - $$(cat $(ECO_DIR)/route.start) )) s"; exit 0; fi; \
		grep -E "^eco:" $(ECO_DIR)/route.log; \
		[ -s $(ECO_DIR)/eco_retry.txt ] && [ "$$(cat $(ECO_DIR)/eco_retry.txt)" != "$$rank" ] || { tail -20 $(ECO_DIR)/route.log; exit 1; }; \
		rank="$$(cat $(ECO_DIR)/eco_retry.txt)"; \
	done; echo "eco: no clean routing in $(ECO_ROUTE_TRIES) sessions"; exit 1

$(ECO_DIR)/final.def: $(ECO_DIR)/eco_routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(ECO_DIR)/eco_connected.def $(ECO_DIR)/eco_routed.def $(ECO_DIR)/eco_nets.txt $@

$(ECO_DIR)/finish.stamp: FORCE $(ECO_DIR)/final.def
	$(call stamp,$(FLOW_DIR)/eco_coef_finish.tcl $(ECO_COMMON) $(LATE_COMMON) $(ECO_DIR)/final.def)

# the later steps run with this database taken as old, so what they made from an earlier one goes
$(ECO_DIR)/12_final.odb: $(ECO_DIR)/finish.stamp
	rm -rf $(ECO_DIR)/final.gds $(ECO_DIR)/*.png $(ECO_DIR)/handoff_cells.tsv $(ECO_DIR)/12_final.func.* \
		$(ECO_DIR)/12_final.shift.* $(ECO_DIR)/views* $(ECO_DIR)/cross_ratio* $(ECO_DIR)/read_views*.log
	cp $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/6_1_spares.tsv $(ECO_DIR)/
	$(PNR_RUN) -log $(ECO_DIR)/finish.log $(FLOW_DIR)/eco_coef_finish.tcl > /dev/null 2>&1 \
		|| { tail -30 $(ECO_DIR)/finish.log; exit 1; }
	@grep -E "^(eco|route|spares|cells):" $(ECO_DIR)/finish.log

eco_layout: $(ECO_DIR)/12_final.odb

# masks that the ECO changed, by layer, against release 1.4's final DEF
eco_masks: $(ECO_DIR)/final.def scripts/mask_changes.py
	python3 scripts/mask_changes.py $(BUILD_DIR)/final.def $(ECO_DIR)/final.def --hold $(ECO_HELD_LAYERS) \
		> $(ECO_DIR)/mask_changes.txt || { cat $(ECO_DIR)/mask_changes.txt; exit 1; }
	cat $(ECO_DIR)/mask_changes.txt

eco_masks_bad: $(ECO_DIR)/final.def
	tests/mask_changes_bad.sh $(BUILD_DIR)/final.def $(ECO_DIR)/final.def

ECO_HELD_LAYERS = M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

# every later step of the ECO runs the level's own rules in the ECO's folder, with the patched
# RTL; its final database is taken as old, so that the level's stages never start there
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) \
	-o $(ECO_DIR)/12_final.odb -o $(ECO_DIR)/12_final.stamp ECO_SUBMAKE=1

.PHONY: eco_gds eco_reports eco_views eco_image $(foreach grade,$(GRADES),eco_signoff_$(grade) eco_grade_checks_$(grade))

eco_gds: eco_layout
	$(ECO_MAKE) gds

eco_reports: eco_layout
	$(ECO_MAKE) final_reports

eco_image: eco_layout
	$(ECO_MAKE) late_image handoff_image

# release 1.4.1's own checks, named ahead of the rules that expand them: the level's checks on the ECO's layout, the masks, and the first-read
# benches on the patched RTL and the ECO's netlist
ECO_LEVEL_CHECKS = pins hold_buffers scan_shift scan_shift_gates xprop gated_clocks
ECO_GRADE_CHECKS = views targets cross_ratio read_views failing_classes worst_paths power_breakdown

# sign-off of release 1.4.1 at each grade, with its own configuration
eco_out = $(ECO_DIR)/signoff/$(TOP)_coef_fix$(GRADE_SUFFIX_$(1))

define eco_grade
eco_signoff_$(1): eco_source eco_synth eco_gds
	$(SIGNOFF) run signoff/$(TOP)_coef_fix$(GRADE_SUFFIX_$(1)).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(call eco_out,$(1))

eco_grade_checks_$(1): eco_layout
	@status=0; \
	for check in $(ECO_GRADE_CHECKS); do \
		$(ECO_MAKE) $$$$check GRADE_PERIOD=$(GRADE_PERIOD_$(1)) SIGNOFF_OUT=$(call eco_out,$(1)) \
			GRADE_SUFFIX=$(GRADE_SUFFIX_$(1)) VIEWS_DIR=$(ECO_DIR)/views$(GRADE_SUFFIX_$(1)) \
			CROSS_RATIO_STEM=$(ECO_DIR)/cross_ratio$(GRADE_SUFFIX_$(1)) \
			|| { echo "signoff: release 1.4.1 $$$$check failed at grade $(1)"; status=1; }; \
	done; exit $$$$status
endef
$(foreach grade,$(GRADES),$(eval $(call eco_grade,$(grade))))


# the level's checks in the ECO's folder, the masks, the first-read benches on the patched RTL, and
# the netlist bench on both releases' netlists: it must pass on 1.4.1's and fail on 1.4's
eco_checks: eco_layout
	@status=0; \
	for check in $(ECO_LEVEL_CHECKS); do \
		$(ECO_MAKE) $$check || { echo "signoff: release 1.4.1 $$check failed"; status=1; }; \
	done; \
	for check in eco_masks eco_unit_coef_first_read coef_xprop coef_xprop_bad; do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: release 1.4.1 $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory coef_netlist NETLIST=$(ECO_DIR)/final.v CHAINS=$(ECO_DIR)/scan_chains.txt \
		|| { echo "signoff: release 1.4.1 coef_netlist failed"; status=1; }; \
	$(MAKE) --no-print-directory coef_netlist_bad NETLIST=$(BUILD_DIR)/final.v CHAINS=$(BUILD_DIR)/scan_chains.txt \
		|| { echo "signoff: release 1.4 coef_netlist_bad failed"; status=1; }; \
	exit $$status

# in CI: the locked bench on the patched RTL, as release 1.4.1's configuration reads it
eco_bench: eco_source
	$(SIGNOFF) run signoff/$(TOP)_coef_fix.toml -j $(THREADS) --only lock,design,bench --out $(ECO_DIR)/signoff_bench
