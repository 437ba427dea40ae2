include flow/settings_late.mk

export TIMING_CORNERS SIGNAL_LAYERS CLOCK_LAYERS DONT_USE SLVT_LIMIT SETUP_MARGIN HOLD_MARGIN ECO_SETUP_GUARD ECO_REPAIR_HOLD_MARGIN LAYOUT_SHIFT_SDC
export CLOCK_WIRE_LAYER CLOCK_CELL_VT CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW
export CTS_DELAY_BUFFER CTS_DELAY_LIMIT CTS_TAP_NEAREST CTS_SAMPLE_PINS CTS_GROWTH_WEIGHT GATE_OFFSET_LIMIT SRAM_LEAD SRAM_CORE_LEAD SRAM_PORT_LEAD ADC_LEAD ADC_CLOCK_BUFFERS SRAM_GATE_CELLS FORWARD_CANDIDATES FORWARD_BUFFERS ROUTE_THREADS FILL_CELLS VIEW_CORNERS

PYTHON_EXE ?= python3
# the views, the cross-ratio report and the reading of the views are made at each speed grade: the
# sign-off make passes GRADE_PERIOD, a VIEWS_DIR and a CROSS_RATIO_STEM of the grade; the layout
# itself is built at CORE_PERIOD
GRADE_PERIOD ?= $(CORE_PERIOD)
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_TAG = $(notdir $(VIEWS_DIR))
GRADE_ENV = CORE_PERIOD=$(GRADE_PERIOD)

# sessions that only read the final database, which need few threads
VIEW_THREADS = 4
VIEW_RUN = THREADS=$(VIEW_THREADS) $(PNR) $(PNR_FLAGS) -threads $(VIEW_THREADS)

LATE_COMMON = $(LAYOUT_COMMON) flow/settings_late.mk $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/late_procs.tcl $(FLOW_DIR)/spare_count.tcl \
	$(FLOW_DIR)/observation_taps.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SHIFT_SDC) constraints/copper_dfe_common.sdc $(wildcard tools/late_hooks.tcl)

.PHONY: cts global_route detail_route eco final final_reports gds late_image handoff_image views \
	cross_ratio cross_ratio_bad read_views read_views_bad clean_late sram_hold_paths

cts: $(BUILD_DIR)/8_cts.odb
global_route: $(BUILD_DIR)/9_global_route.odb
detail_route: $(BUILD_DIR)/10_detail_route.odb
eco: $(BUILD_DIR)/11_1_eco.odb

# stages after placement: as layout_stage, with the shared late scripts among the inputs
define late_stage
$(BUILD_DIR)/$(1).stamp: FORCE $(2)
	$$(call stamp,$(FLOW_DIR)/$(3).tcl $(LATE_COMMON) $(2) $(4))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	@date +%s > $(BUILD_DIR)/$(1).start
	$$(PNR_RUN) -log $(BUILD_DIR)/$(1).log $(FLOW_DIR)/$(3).tcl > /dev/null 2>&1 \
	|| { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@grep -E "^(clock|timing|cells|route|eco|spares):|GRT-9038|^Total +[0-9]" $(BUILD_DIR)/$(1).log || true
	@echo "stage: $(1) took $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD_DIR)/$(1).start) )) s"
endef

$(eval $(call late_stage,8_cts,$(BUILD_DIR)/7_detail_place.odb,cts))
$(eval $(call late_stage,9_global_route,$(BUILD_DIR)/8_cts.odb,global_route))
$(eval $(call late_stage,10_detail_route,$(BUILD_DIR)/9_global_route.odb,detail_route))
$(eval $(call late_stage,11_eco,$(BUILD_DIR)/10_detail_route.odb,eco))
$(eval $(call late_stage,11_1_eco,$(BUILD_DIR)/11_eco.odb,eco_repair,$(FLOW_DIR)/eco.tcl))
$(eval $(call late_stage,12_final,$(BUILD_DIR)/11_1_eco.odb,finish))

# final timing, one session per mode and corner, as sign-off reads it
define final_report
$(BUILD_DIR)/12_final.$(1).$(2).timing.txt: $(BUILD_DIR)/12_final.odb $(FLOW_DIR)/final_report.tcl $(3) $(LATE_COMMON)
	REPORT_MODE=$(1) REPORT_SDC=$(3) TIMING_CORNERS=$(2) \
	$$(PNR_RUN) -log $(BUILD_DIR)/12_final.$(1).$(2).log $(FLOW_DIR)/final_report.tcl > /dev/null 2>&1 \
	|| { tail -30 $(BUILD_DIR)/12_final.$(1).$(2).log; exit 1; }
	@grep -E "^(clock|timing):" $(BUILD_DIR)/12_final.$(1).$(2).log || true
endef

$(foreach corner,$(TIMING_CORNERS),$(eval $(call final_report,func,$(corner),$(FUNC_SDC))))
$(foreach corner,$(TIMING_CORNERS),$(eval $(call final_report,shift,$(corner),$(LAYOUT_SHIFT_SDC))))
FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(BUILD_DIR)/12_final.$(mode).$(corner).timing.txt))

# hold paths into the SRAM inputs at FF, one mode a session (a report, not a check)
sram_hold_paths: $(BUILD_DIR)/12_final.odb
	for mode in func shift; do \
		if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(LAYOUT_SHIFT_SDC); fi; \
		REPORT_MODE=$$mode REPORT_SDC=$$sdc TIMING_CORNERS=ff SRAM_HOLD_REPORT=$(BUILD_DIR)/sram_hold_paths.$$mode.txt \
		$(PNR_RUN) -log $(BUILD_DIR)/sram_hold_paths.$$mode.log $(FLOW_DIR)/sram_hold_paths.tcl > /dev/null 2>&1 \
		|| { tail -20 $(BUILD_DIR)/sram_hold_paths.$$mode.log; exit 1; }; \
		grep -E "^sram_hold:" $(BUILD_DIR)/sram_hold_paths.$$mode.log; \
	done

final_reports: $(FINAL_REPORTS)
final: $(BUILD_DIR)/12_final.odb $(FINAL_REPORTS)

# GDS from the final DEF, the cells' layouts merged and the SRAMs left as black boxes
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/12_final.odb scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py $(BUILD_DIR)/final.def $@ $(TOP) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(GDS_LEFS) --cells $(GDS_CELLS) --black-box '^fakeram'

gds: $(BUILD_DIR)/final.gds

# layout picture for the README
$(BUILD_DIR)/final.png: $(BUILD_DIR)/12_final.odb $(FLOW_DIR)/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -log $(BUILD_DIR)/final.image.log $(FLOW_DIR)/image.tcl > /dev/null 2>&1

late_image: $(BUILD_DIR)/final.png

# hand-off picture: units, SRAMs and pins, without the routing
$(BUILD_DIR)/handoff_cells.tsv: $(BUILD_DIR)/12_final.odb $(FLOW_DIR)/handoff_cells.tcl
	HANDOFF_CELLS=$@ $(VIEW_RUN) -log $(BUILD_DIR)/handoff_image.log $(FLOW_DIR)/handoff_cells.tcl > /dev/null 2>&1 \
	|| { tail -20 $(BUILD_DIR)/handoff_image.log; rm -f $@; exit 1; }
	@grep -E "^image: [0-9]+ cells" $(BUILD_DIR)/handoff_image.log

$(BUILD_DIR)/handoff.png: $(BUILD_DIR)/handoff_cells.tsv scripts/handoff_image.py
	$(PYTHON_EXE) scripts/handoff_image.py $< $@ --width 1200

handoff_image: $(BUILD_DIR)/handoff.png

# hand-off views: Liberty one corner a session, the LEF abstract with the first corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD_DIR)/12_final.odb $(FLOW_DIR)/views.tcl $(LATE_COMMON)
	$(GRADE_ENV) VIEWS_DIR=$(VIEWS_DIR) TIMING_CORNERS=$* \
	$(VIEW_RUN) -log $(BUILD_DIR)/$(VIEWS_TAG)_$*.log $(FLOW_DIR)/views.tcl > /dev/null 2>&1 \
	|| { tail -30 $(BUILD_DIR)/$(VIEWS_TAG)_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_$(firstword $(VIEW_CORNERS)).lib

VIEW_SDCS = $(foreach mode,func shift abstract,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds $(VIEW_SDCS)

$(VIEWS_DIR)/$(TOP)_%.spef: $(BUILD_DIR)/12_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final_$*.spef $@

$(VIEWS_DIR)/$(TOP).v: $(BUILD_DIR)/12_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.v $@

$(VIEWS_DIR)/$(TOP).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# constraints of each mode at each corner, with the port budgets resolved to plain delays
define view_sdc
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc: $(BUILD_DIR)/12_final.odb $(FLOW_DIR)/view_sdc.tcl $(3) $(LATE_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$(GRADE_ENV) REPORT_MODE=$(1) REPORT_SDC=$(3) TIMING_CORNERS=$(2) VIEWS_DIR=$(VIEWS_DIR) \
	$$(VIEW_RUN) -log $(BUILD_DIR)/$(VIEWS_TAG)_$(1)_$(2).log $(FLOW_DIR)/view_sdc.tcl > /dev/null 2>&1 \
	|| { tail -30 $(BUILD_DIR)/$(VIEWS_TAG)_$(1)_$(2).log; exit 1; }
	@grep -E "^views:" $(BUILD_DIR)/$(VIEWS_TAG)_$(1)_$(2).log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,func,$(corner),$(FUNC_SDC))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,shift,$(corner),$(SHIFT_SDC))))

# the abstract's constraints come out of the func session of their corner
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_abstract_$(corner).sdc): $(VIEWS_DIR)/$(TOP)_abstract_%.sdc: \
		$(VIEWS_DIR)/$(TOP)_func_%.sdc
	@test -f $@

views: $(VIEW_FILES)

# cross-ratio paths in func, one session a corner, from the final database and its parasitics
CROSS_RATIO_STEM ?= $(BUILD_DIR)/cross_ratio
CROSS_RATIO_TABLES = $(foreach corner,$(TIMING_CORNERS),$(CROSS_RATIO_STEM).$(corner).tsv)

$(CROSS_RATIO_STEM).%.tsv: $(BUILD_DIR)/12_final.odb $(FLOW_DIR)/cross_ratio.tcl $(LATE_COMMON)
	$(GRADE_ENV) TIMING_CORNERS=$* CROSS_RATIO_TSV=$@ $(VIEW_RUN) -log $(CROSS_RATIO_STEM).$*.log $(FLOW_DIR)/cross_ratio.tcl \
		> /dev/null 2>&1 || { tail -30 $(CROSS_RATIO_STEM).$*.log; rm -f $@; exit 1; }
	@grep -E "^cross: $* [0-9]+" $(CROSS_RATIO_STEM).$*.log

$(CROSS_RATIO_STEM).txt: $(CROSS_RATIO_TABLES) scripts/cross_ratio.py
	python3 scripts/cross_ratio.py $@ $(CROSS_RATIO_TABLES) \
		--source "$(BUILD_DIR)/12_final.odb with $(foreach corner,$(TIMING_CORNERS),$(BUILD_DIR)/final_$(corner).spef)" \
		|| { rm -f $@; exit 1; }

cross_ratio: $(CROSS_RATIO_STEM).txt

cross_ratio_bad: $(CROSS_RATIO_TABLES)
	tests/cross_ratio_bad.sh $(CROSS_RATIO_TABLES)

# one reading of each view as delivered, as the chip team reads it; READ_VIEWS_DIR names another copy
READ_VIEWS_DIR ?= $(VIEWS_DIR)

READ_ENV = PNR="$(PNR)" PNR_FLAGS="$(PNR_FLAGS)" THREADS=$(VIEW_THREADS) PYTHON_EXE=$(PYTHON_EXE)

read_views:
	$(READ_ENV) scripts/read_views.sh $(READ_VIEWS_DIR) $(BUILD_DIR)/read_$(notdir $(READ_VIEWS_DIR)).log

read_views_bad:
	$(READ_ENV) tests/read_views_bad.sh $(READ_VIEWS_DIR)

clean: clean_late
clean_late:
	rm -rf $(BUILD_DIR)/1[0-9]_* $(BUILD_DIR)/final* $(BUILD_DIR)/views* $(BUILD_DIR)/handoff* \
		$(BUILD_DIR)/cross_ratio* $(BUILD_DIR)/read_views*.log

