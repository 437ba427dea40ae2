include tools/tools.mk
include flow/settings.mk

BUILD_DIR ?= build
FLOW_DIR = flow
DESIGN_JSON ?= design.json

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('inc') or []))" 2>/dev/null)

SYNTH_SETTINGS = TOP THREADS PLATFORM_DIR MACROS FUNC_SDC CORE_PERIOD SYNTH_DERATE
SETTINGS = $(SYNTH_SETTINGS) SHIFT_SDC CLOCK_CELLS DIE_HEIGHT MACRO_HALO MACRO_CHANNEL \
	TAP_DISTANCE WEST_PIN_OFFSETS NORTH_PIN_SPAN EAST_PIN_SPAN PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_EXCLUDE \
	SPARE_MIX SPARE_TIE SPARE_PITCH SPARE_REACH SPARE_ADC_KEEPOUT SPARE_CLOCK_KEEPOUT

export BUILD_DIR FLOW_DIR $(SETTINGS)
export SYNTH_NETLIST = $(BUILD_DIR)/1_synth.v



# A stage reruns when the content of its inputs or the value of its settings changes: each
# stage has a stamp holding their checksum, rewritten only when that checksum differs.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ md5sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PNR_RUN = $(PNR) $(PNR_FLAGS) -threads $(THREADS)

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch spares detail_place place image clean FORCE

all: place image
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan_swap: $(BUILD_DIR)/4_scan_swap.odb
global_place: $(BUILD_DIR)/5_global_place.odb
scan_stitch: $(BUILD_DIR)/6_scan_stitch.odb
spares: $(BUILD_DIR)/6_1_spares.odb
detail_place place: $(BUILD_DIR)/7_detail_place.odb

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) constraints/copper_dfe_common.sdc \
	$(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) SYNTH_DERATE=$(SYNTH_DERATE) \
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(BUILD_DIR)/1_synth.log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(BUILD_DIR)/1_synth.log

# layout stages: script, shared setup, settings and the previous stage's database
LAYOUT_COMMON = $(FLOW_DIR)/setup.tcl flow/settings.mk tools/tools.mk

define layout_stage
$(BUILD_DIR)/$(1).stamp: FORCE $(2)
	$$(call stamp,$(FLOW_DIR)/$(3).tcl $(LAYOUT_COMMON) $(2) $(4),$(SETTINGS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(PNR_RUN) -log $(BUILD_DIR)/$(1).log $(FLOW_DIR)/$(3).tcl > /dev/null 2>&1 \
	|| { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@grep -E "^(floorplan|pdn|scan|spares|place|timing|utilization):" $(BUILD_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,2_floorplan,$(BUILD_DIR)/1_synth.v,floorplan,))
$(eval $(call layout_stage,3_pdn,$(BUILD_DIR)/2_floorplan.odb,pdn,))
$(eval $(call layout_stage,4_scan_swap,$(BUILD_DIR)/3_pdn.odb,scan_swap,))
$(eval $(call layout_stage,5_global_place,$(BUILD_DIR)/4_scan_swap.odb,place,$(FUNC_SDC) constraints/copper_dfe_common.sdc))
$(eval $(call layout_stage,6_scan_stitch,$(BUILD_DIR)/5_global_place.odb,scan_stitch,))
$(eval $(call layout_stage,6_1_spares,$(BUILD_DIR)/6_scan_stitch.odb,spares,))
$(eval $(call layout_stage,7_detail_place,$(BUILD_DIR)/6_1_spares.odb,detail_place,$(FUNC_SDC) constraints/copper_dfe_common.sdc))

# layout picture, drawn by OpenROAD's viewer without a display
$(BUILD_DIR)/7_detail_place.png: $(BUILD_DIR)/7_detail_place.odb $(FLOW_DIR)/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/7_detail_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -log $(BUILD_DIR)/7_detail_place.image.log $(FLOW_DIR)/image.tcl > /dev/null 2>&1

image: $(BUILD_DIR)/7_detail_place.png

clean:
	rm -rf $(BUILD_DIR)/[1-9]_*

FORCE:
-include flow/late.mk
-include scripts/checks.mk
include make/ci.mk
include make/signoff.mk
include make/coef_read.mk
include make/sram_only.mk
include make/sram_inputs.mk
include make/congestion_map.mk
