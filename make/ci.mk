# continuous integration: the README's test command is make ci

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS)
PENDING = tb/pending
# The proofs against releases 1.1, 1.4.1 and 2.0 take release 2.1's fixed RTL, and the proofs'
# bad-input runs take minutes each, so they run outside CI (make rtl_equivalence_all).
CI_SOURCE_STEPS = signoff_lock bench bench_1228 model_check unit clock_gate loop_latency xprop \
	coef_xprop coef_xprop_bad gated_clocks rtl_equivalence_2_1 test_mode_rtl test_mode_rtl_bad \
	unit_mbist_faults_bad sram_only_logic_bad
CI_LAYOUT_STEPS = sram_only_logic place_checks check_floorplan equivalence early
CI_OWN_STEPS = model_check unit clock_gate loop_latency xprop coef_xprop coef_xprop_bad gated_clocks \
	rtl_equivalence_2_1 test_mode_rtl test_mode_rtl_bad unit_mbist_faults_bad \
	sram_only_logic_bad sram_only_logic place_checks check_floorplan equivalence

UNIT_DIR = $(BUILD_DIR)/unit
UNIT_TAPS = 57 65 69
UNIT_BENCHES = search front_end $(foreach taps,$(UNIT_TAPS),carrier_t$(taps)) sram_model axi_regs clock_reset \
	coef_first_read mbist_faults
BENCH_MODELS = $(wildcard tb/models/*.v)
BENCH_SOURCES = $(RTL_FILES) $(BENCH_MODELS) $(UNIT_DIR)/cells.v
BENCH_ENV = SIM="$(SIM) $(SIM_FLAGS)" BENCH_LOG_DIR=$(UNIT_DIR)

# build starts as a plain folder where the checkout has none
$(shell mkdir -p $(BUILD_DIR))

.PHONY: ci signoff_lock bench bench_1228 early model_check unit $(addprefix unit_,$(UNIT_BENCHES)) unit_mbist_faults_bad loop_latency drift_follow \
	clock_gate clock_gate_bad xprop xprop_bad gated_clocks gated_clocks_bad place_checks place_checks_bad equivalence equivalence_bad

# every step in order, with its time. A failed step does not stop the next ones, and one of the
# project's own checks that the pending list names (a row whose key is the step) is a listed
# miss, as is a step that passes with a CHECKS OPEN line; sign-off reads that list itself. The
# steps on the layout are not run where the flow failed. The bench at the slower grade, and the
# flow with the checks on its layout, run from the start beside the steps on the sources, each
# chain in order, to keep CI near its 20 minutes; every step is reported in its place.
comma = ,
space = $(subst x, ,x)
CI_CHAINS = bench_1228 spares,$(subst $(space),$(comma),$(strip $(CI_LAYOUT_STEPS)))
CI_BACKGROUND_STEPS = $(subst $(comma), ,$(CI_CHAINS))

ci:
	@status=0; : > $(BUILD_DIR)/ci_steps.txt; \
	for step in $(CI_BACKGROUND_STEPS); do rm -f $(BUILD_DIR)/ci_$$step.rc; done; \
	for chain in $(CI_CHAINS); do \
		( run=1; for step in $$(echo $$chain | tr , ' '); do \
			if [ $$run -eq 0 ]; then echo "skipped 0" > $(BUILD_DIR)/ci_$$step.rc; continue; fi; \
			start=$$(date +%s); \
			$(MAKE) --no-print-directory $$step > $(BUILD_DIR)/ci_$$step.log 2>&1; code=$$?; \
			[ $$step = spares ] && [ $$code -ne 0 ] && run=0; \
			echo "$$code $$(( $$(date +%s) - start ))" > $(BUILD_DIR)/ci_$$step.rc; \
		done ) & \
	done; \
	for step in $(CI_SOURCE_STEPS) spares $(CI_LAYOUT_STEPS); do \
		start=$$(date +%s); \
		if echo " $(CI_BACKGROUND_STEPS) " | grep -q " $$step "; then \
			while [ ! -s $(BUILD_DIR)/ci_$$step.rc ]; do sleep 5; done; \
			read code elapsed < $(BUILD_DIR)/ci_$$step.rc; \
		else \
			$(MAKE) --no-print-directory $$step > $(BUILD_DIR)/ci_$$step.log 2>&1; code=$$?; \
			elapsed=$$(( $$(date +%s) - start )); \
		fi; \
		if [ "$$code" = skipped ]; then \
			result="not run"; status=1; \
		else \
			echo "ci: $$step"; cat $(BUILD_DIR)/ci_$$step.log; \
			if [ $$code -eq 0 ] && grep -q "^CHECKS OPEN" $(BUILD_DIR)/ci_$$step.log; then result=pending; \
			elif [ $$code -eq 0 ]; then result=passed; \
			elif echo " $(CI_OWN_STEPS) " | grep -q " $$step " && [ -f $(PENDING) ] \
				&& grep -Eq "^$$step([[:space:]]|\$$)" $(PENDING); then result=pending; \
			else result=FAILED; status=1; fi; \
		fi; \
		printf '%-26s %-8s %5d s\n' $$step "$$result" $$elapsed >> $(BUILD_DIR)/ci_steps.txt; \
	done; \
	wait; \
	echo "ci: steps"; cat $(BUILD_DIR)/ci_steps.txt; \
	[ $$status -eq 0 ] && echo "ci: PASS" || echo "ci: FAIL"; exit $$status

# sign-off groups that need only the sources, and the early run on the stitched placement
signoff_lock:
	$(SIGNOFF_RUN) --only lock --out $(BUILD_DIR)/signoff_lock

bench:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff_bench

# the bench at the 1228.8 MHz grade's core period; mutants and coverage run once, at the faster grade
bench_1228: $(BUILD_DIR)/design_1228.json
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME)_1228.toml -j $(THREADS) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench_1228

early: $(BUILD_DIR)/6_1_spares.odb
	$(SIGNOFF_RUN) --early $(BUILD_DIR)/6_1_spares.def --out $(BUILD_DIR)/signoff_early

model_check:
	python3 model/test_model.py

# unit benches on the RTL, with models of the kit cells that the RTL instantiates
$(UNIT_DIR)/cells.v: $(RTL_FILES) scripts/cell_models.py
	@mkdir -p $(UNIT_DIR)
	grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' $(RTL_FILES) | sort -u > $(UNIT_DIR)/masters.txt
	python3 scripts/cell_models.py $(UNIT_DIR)/masters.txt $@

$(UNIT_DIR)/search_vectors/count.hex: tb/unit/search_vectors.py $(wildcard model/*.py)
	python3 tb/unit/search_vectors.py $(UNIT_DIR)/search_vectors > $(UNIT_DIR)/search_vectors.log

$(UNIT_DIR)/front_end_vectors/segment1/z.txt: tb/unit/front_end_vectors.py $(wildcard model/*.py)
	python3 tb/unit/front_end_vectors.py $(UNIT_DIR)/front_end_vectors

$(UNIT_DIR)/carrier_t%/params.hex: tb/unit/carrier_vectors.py $(wildcard model/*.py)
	python3 tb/unit/carrier_vectors.py --taps $* --out $(UNIT_DIR)/carrier_t$* > $(UNIT_DIR)/carrier_t$*_vectors.log

unit_search: $(UNIT_DIR)/cells.v $(UNIT_DIR)/search_vectors/count.hex
	@$(BENCH_ENV) scripts/run_bench.sh search '^PASS$$' $(BENCH_SOURCES) tb/unit/search_tb.sv \
		--top search_tb +vectors=$(UNIT_DIR)/search_vectors

unit_front_end: $(UNIT_DIR)/cells.v $(UNIT_DIR)/front_end_vectors/segment1/z.txt
	@$(BENCH_ENV) scripts/run_bench.sh front_end '^PASS front_end_tb$$' $(BENCH_SOURCES) tb/unit/front_end_tb.sv \
		--top front_end_tb +vectors=$(UNIT_DIR)/front_end_vectors

define carrier_bench
unit_carrier_t$(1): $(UNIT_DIR)/cells.v $(UNIT_DIR)/carrier_t$(1)/params.hex
	@$$(BENCH_ENV) scripts/run_bench.sh carrier_t$(1) '^carrier_tb: 1 passed, 0 failed$$$$' $$(BENCH_SOURCES) \
		tb/unit/carrier_tb.sv --top carrier_tb -G FIR_TAPS=$(1) +VECTORS=$(UNIT_DIR)/carrier_t$(1)
endef
$(foreach taps,$(UNIT_TAPS),$(eval $(call carrier_bench,$(taps))))

unit_sram_model: $(UNIT_DIR)/cells.v
	@$(BENCH_ENV) scripts/run_bench.sh sram_model '^sram_model_tb: [0-9]+ passed, 0 failed$$' $(BENCH_SOURCES) \
		tb/unit/sram_model_tb.sv --top sram_model_tb

unit_axi_regs: $(UNIT_DIR)/cells.v
	@$(BENCH_ENV) scripts/run_bench.sh axi_regs '^axi_regs_tb PASS$$' $(BENCH_SOURCES) tb/unit/axi_regs_tb.sv \
		--top axi_regs_tb

unit_clock_reset: $(UNIT_DIR)/cells.v
	@$(BENCH_ENV) scripts/run_bench.sh clock_reset '^clock_reset_tb PASS$$' $(BENCH_SOURCES) \
		tb/unit/clock_reset_tb.sv --top clock_reset_tb

unit_coef_first_read: $(UNIT_DIR)/cells.v
	@$(BENCH_ENV) scripts/run_bench.sh coef_first_read '^coef_first_read_tb PASS$$' $(BENCH_SOURCES) \
		tb/unit/coef_first_read_tb.sv --top coef_first_read_tb

# the memory BIST against SRAM models with one injected fault, after a check that the models
# without a fault act as the locked ones
FAULT_SRAM_MODELS = tb/unit/fault_sram_array.sv tb/unit/fault_sram_256x64.sv tb/unit/fault_sram_256x32.sv \
	tb/unit/fault_sram_64x256.sv tb/unit/fault_sram_32x46.sv
MBIST_FAULTS_SOURCES = $(RTL_FILES) $(FAULT_SRAM_MODELS) $(UNIT_DIR)/cells.v tb/axi_lite_master.sv
MBIST_FAULTS_ENV = $(BENCH_ENV) FAULT_SRAM_MODELS="$(FAULT_SRAM_MODELS)" LOCKED_MODELS=$(UNIT_DIR)/locked_models.v \
	MBIST_FAULTS_SOURCES="$(MBIST_FAULTS_SOURCES)"

$(UNIT_DIR)/locked_models.v: $(BENCH_MODELS)
	@mkdir -p $(UNIT_DIR)
	sed -E 's/^module (fakeram)/module locked_\1/' $(BENCH_MODELS) > $@

unit_mbist_faults: $(UNIT_DIR)/cells.v $(UNIT_DIR)/locked_models.v
	@$(BENCH_ENV) scripts/run_bench.sh fault_sram_match '^fault_sram_match_tb PASS$$' $(FAULT_SRAM_MODELS) \
		$(UNIT_DIR)/locked_models.v tb/unit/fault_sram_match_tb.sv --top fault_sram_match_tb
	@$(BENCH_ENV) scripts/run_bench.sh mbist_faults '^mbist_faults_tb PASS$$' $(MBIST_FAULTS_SOURCES) \
		tb/unit/mbist_faults_tb.sv --top mbist_faults_tb

unit_mbist_faults_bad: $(UNIT_DIR)/cells.v $(UNIT_DIR)/locked_models.v
	$(MBIST_FAULTS_ENV) tests/mbist_faults_bad.sh

# every bench runs; one that fails fails the step unless the pending list names it (unit_NAME)
unit:
	@failed=""; listed=""; \
	for bench in $(UNIT_BENCHES); do \
		$(MAKE) --no-print-directory unit_$$bench && continue; \
		if [ -f $(PENDING) ] && grep -Eq "^unit_$$bench([[:space:]]|\$$)" $(PENDING); then listed="$$listed $$bench"; \
		else failed="$$failed $$bench"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL unit benches:$$failed"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "CHECKS OPEN unit benches failing and pending:$$listed"; exit 0; fi; \
	echo "CHECKS PASS $(words $(UNIT_BENCHES)) unit benches"

# an ungated register feeding a gated one at their shared edge, on the RTL and on a netlist of
# it from the project's synthesis script
CLOCK_GATE_DIR = $(BUILD_DIR)/clock_gate
CLOCK_GATE_RTL = rtl/clock_gate.sv tb/unit/shared_edge.sv
CLOCK_GATE_ENV = SIM="$(SIM) $(SIM_FLAGS)" SIM_TWO_STATE_RANDOM="$(SIM_TWO_STATE_RANDOM)" \
	SIM_TWO_STATE_ONES="$(SIM_TWO_STATE_ONES)" VERILATOR_THREADS=$(THREADS)

$(CLOCK_GATE_DIR)/shared_edge.v: $(CLOCK_GATE_RTL) tb/unit/shared_edge.sdc $(SYNTH_SCRIPT) tools/tools.mk
	@mkdir -p $(CLOCK_GATE_DIR)
	SYNTH_TOP=shared_edge SYNTH_FILES="$(CLOCK_GATE_RTL)" SYNTH_INCLUDES= SYNTH_SDC=tb/unit/shared_edge.sdc \
	SYNTH_SDC_DIR=tb/unit SYNTH_MACROS= SYNTH_THREADS=$(THREADS) SYNTH_DERATE=$(SYNTH_DERATE) SYNTH_NETLIST=$@ \
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(CLOCK_GATE_DIR)/synth.log 2>&1 \
	|| { tail -20 $(CLOCK_GATE_DIR)/synth.log; exit 1; }

clock_gate: $(CLOCK_GATE_DIR)/shared_edge.v
	@$(CLOCK_GATE_ENV) scripts/clock_gate_bench.sh $< $(CLOCK_GATE_DIR)/runs

clock_gate_bad: $(CLOCK_GATE_DIR)/shared_edge.v
	$(CLOCK_GATE_ENV) tests/clock_gate_bad.sh $<

loop_latency:
	SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) scripts/loop_latency.sh

# the beat drift that the loop follows, on the model and on the loop path's RTL (figures for the
# specification, section Pilot loop; not a step of ci)
drift_follow:
	cd model && python3 drift_follow.py --jobs $(THREADS) > $(abspath $(BUILD_DIR))/drift_follow_model.txt
	SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) scripts/drift_follow.sh $(THREADS) > $(BUILD_DIR)/drift_follow_rtl.txt
	@grep -v '^#' $(BUILD_DIR)/drift_follow_model.txt | head -40
	@grep '^FIGURE' $(BUILD_DIR)/drift_follow_rtl.txt

# four-state run of the top: no control output unknown after reset
XPROP_BENCH ?= tb/xprop/copper_dfe_xprop_tb.sv

xprop: $(UNIT_DIR)/cells.v
	@$(BENCH_ENV) scripts/run_bench.sh xprop '^XPROP PASS$$' $(BENCH_SOURCES) $(XPROP_BENCH) \
		--top copper_dfe_xprop_tb

xprop_bad: $(UNIT_DIR)/cells.v
	$(BENCH_ENV) RTL_FILES="$(RTL_FILES)" BENCH_MODELS="$(BENCH_MODELS) $(UNIT_DIR)/cells.v" tests/xprop_bad.sh

# four-state run of the top from the pin reset and through every soft reset: each clock gate's
# gated clock and enable latch known at every edge, and the gates found equal to those listed from the RTL
GATED_CLOCKS_DIR = $(BUILD_DIR)/gated_clocks

$(GATED_CLOCKS_DIR)/gates.txt: $(DESIGN_JSON) $(RTL_FILES) scripts/gate_list.py
	@mkdir -p $(GATED_CLOCKS_DIR)
	python3 scripts/gate_list.py --design $(DESIGN_JSON) $@ $(RTL_FILES)

gated_clocks: $(UNIT_DIR)/cells.v $(GATED_CLOCKS_DIR)/gates.txt
	@$(BENCH_ENV) BENCH_LOG_DIR=$(GATED_CLOCKS_DIR) scripts/run_bench.sh gated_clocks '^GATED CLOCKS PASS$$' \
		$(BENCH_SOURCES) tb/axi_lite_master.sv tb/xprop/gated_clock_tb.sv --top gated_clock_tb \
		+gate_list=$(GATED_CLOCKS_DIR)/gates.txt

gated_clocks_bad: $(UNIT_DIR)/cells.v
	$(BENCH_ENV) RTL_FILES="$(RTL_FILES)" BENCH_MODELS="$(BENCH_MODELS) $(UNIT_DIR)/cells.v" tests/gated_clocks_bad.sh

# the stitched placement against the constraints, macro rules and supplies
place_checks: $(BUILD_DIR)/6_1_spares.odb
	@$(PNR_RUN) -log $(BUILD_DIR)/place_checks.log flow/place_checks.tcl > /dev/null 2>&1; status=$$?; \
	grep -E '^(CHECK|NOTE|CHECKS) ' $(BUILD_DIR)/place_checks.log; \
	grep -q '^CHECKS PASS$$' $(BUILD_DIR)/place_checks.log && exit $$status; \
	tail -5 $(BUILD_DIR)/place_checks.log; exit 1

place_checks_bad: $(BUILD_DIR)/6_1_spares.odb
	PNR="$(PNR)" PNR_FLAGS="$(PNR_FLAGS) -threads $(THREADS)" tests/place_checks_bad.sh $<

# equivalence of the stitched placement's netlist with the RTL
$(BUILD_DIR)/6_1_spares.v $(BUILD_DIR)/9_global_route.v: $(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb flow/write_netlist.tcl
	NETLIST_STAGE=$* $(PNR_RUN) -log $(BUILD_DIR)/$*.netlist.log flow/write_netlist.tcl > /dev/null 2>&1 \
	|| { tail -20 $(BUILD_DIR)/$*.netlist.log; exit 1; }

# synthesis once more, with the inner stages that guide the proof; a netlist that differs
# from the flow's is only noted, since the proof takes nothing from the stages on trust
$(BUILD_DIR)/1_synth_stages/ladder.txt: $(BUILD_DIR)/1_synth.v tools/synth_stages.tcl
	rm -rf $(BUILD_DIR)/1_synth_stages
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) SYNTH_DERATE=$(SYNTH_DERATE) \
	SYNTH_NETLIST=$(BUILD_DIR)/1_synth_stages.v SYNTH_STAGES=$(BUILD_DIR)/1_synth_stages \
	$(SYNTH) $(SYNTH_FLAGS) tools/synth_stages.tcl > $(BUILD_DIR)/1_synth_stages.log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/1_synth_stages.log; exit 1; }
	@cmp -s $(BUILD_DIR)/1_synth_stages.v $(BUILD_DIR)/1_synth.v \
	|| echo "NOTE the synthesis with stages gave another netlist than $(BUILD_DIR)/1_synth.v"

EQUIVALENCE_ENV = RTL_FILES="$(RTL_FILES)" SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(THREADS) \
	EQUIV_STAGES=$(BUILD_DIR)/1_synth_stages

equivalence: $(BUILD_DIR)/6_1_spares.v $(BUILD_DIR)/1_synth_stages/ladder.txt
	$(EQUIVALENCE_ENV) tools/equivalence.sh $< $(BUILD_DIR)/equivalence

equivalence_bad: $(BUILD_DIR)/6_1_spares.v $(BUILD_DIR)/1_synth_stages/ladder.txt
	$(EQUIVALENCE_ENV) tests/equivalence_bad.sh $< $(BUILD_DIR)/equivalence_bad

# the RTL against release 1.1's with the coefficient read patch, and against release 1.4.1's,
# register by register, with the clock gates read as enables; golden_rtl writes both copies anew
# from git
COEF_READ_PATCH = ref/release_1.4.1/rtl.patch
GOLDEN_RTL_LIST = ref/release_1.1/files.txt
GOLDEN_RTL_SOURCES = $(shell grep -v '^\#' $(GOLDEN_RTL_LIST))
GOLDEN_RTL_DIR = $(BUILD_DIR)/release_1.1_coef_fix
GOLDEN_RTL_FILES = $(patsubst ref/release_1.1/%,$(GOLDEN_RTL_DIR)/%,$(GOLDEN_RTL_SOURCES))
GOLDEN_1_4_1_FILES = $(shell grep -v '^\#' ref/release_1.4.1/files.txt)
GOLDEN_2_0_FILES = $(shell grep -v '^\#' ref/release_2.0/files.txt)
GOLDEN_2_1_FILES = $(shell grep -v '^\#' ref/release_2.1/files.txt)
RTL_EQUIVALENCE_THREADS = 3
RTL_EQUIVALENCE_ENV = CANDIDATE_FILES="$(RTL_FILES)" SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" \
	EQUIV_THREADS=$(RTL_EQUIVALENCE_THREADS)

# The BIST registers of release 2.2 have no partner in the older releases, so the proofs against
# releases 1.1, 1.4.1 and 2.0 are taken on release 2.1's RTL, register by register, and reach the
# head through the proof of release 2.2 against release 2.1.
OLDER_EQUIVALENCE_ENV = CANDIDATE_FILES="$(GOLDEN_2_1_FILES)" SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" \
	EQUIV_THREADS=$(RTL_EQUIVALENCE_THREADS)

.PHONY: golden_rtl rtl_equivalence rtl_equivalence_bad rtl_equivalence_1_4_1 rtl_equivalence_1_4_1_bad \
	rtl_equivalence_2_0 rtl_equivalence_2_0_bad

golden_rtl:
	scripts/golden_rtl.sh

# release 1.1's copy with the patch; its carrier_decimator.sv has the hunk 23 lines higher than
# release 1.4's, so an offset is taken, but no fuzz
$(GOLDEN_RTL_DIR)/patched.stamp: $(GOLDEN_RTL_SOURCES) $(COEF_READ_PATCH)
	rm -rf $(GOLDEN_RTL_DIR)
	mkdir -p $(GOLDEN_RTL_DIR)
	cp -r ref/release_1.1/rtl $(GOLDEN_RTL_DIR)/
	patch -d $(GOLDEN_RTL_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
		< $(COEF_READ_PATCH) > $(GOLDEN_RTL_DIR)/patch.log 2>&1 || { cat $(GOLDEN_RTL_DIR)/patch.log; exit 1; }
	@if grep -Eiq 'fuzz|reject|fail|ignor' $(GOLDEN_RTL_DIR)/patch.log; then \
		cat $(GOLDEN_RTL_DIR)/patch.log; echo "$(COEF_READ_PATCH) does not apply cleanly to release 1.1"; exit 1; fi
	touch $@

rtl_equivalence: $(GOLDEN_RTL_DIR)/patched.stamp
	@$(OLDER_EQUIVALENCE_ENV) GOLDEN_FILES="$(GOLDEN_RTL_FILES)" tools/rtl_equivalence.sh $(BUILD_DIR)/rtl_equivalence

rtl_equivalence_bad: $(GOLDEN_RTL_DIR)/patched.stamp
	@$(OLDER_EQUIVALENCE_ENV) GOLDEN_FILES="$(GOLDEN_RTL_FILES)" tests/rtl_equivalence_bad.sh $(BUILD_DIR)/rtl_equivalence_bad

rtl_equivalence_1_4_1:
	@$(OLDER_EQUIVALENCE_ENV) GOLDEN_FILES="$(GOLDEN_1_4_1_FILES)" tools/rtl_equivalence.sh \
		$(BUILD_DIR)/rtl_equivalence_1_4_1

rtl_equivalence_1_4_1_bad:
	@$(OLDER_EQUIVALENCE_ENV) GOLDEN_FILES="$(GOLDEN_1_4_1_FILES)" tests/rtl_equivalence_bad.sh \
		$(BUILD_DIR)/rtl_equivalence_1_4_1_bad

# release 2.0, whose macro gates open on scan_en; the proof holds test_mode and scan_en at 0
rtl_equivalence_2_0:
	@$(OLDER_EQUIVALENCE_ENV) GOLDEN_FILES="$(GOLDEN_2_0_FILES)" tools/rtl_equivalence.sh \
		$(BUILD_DIR)/rtl_equivalence_2_0

rtl_equivalence_2_0_bad:
	@$(OLDER_EQUIVALENCE_ENV) GOLDEN_FILES="$(GOLDEN_2_0_FILES)" tests/rtl_equivalence_bad.sh \
		$(BUILD_DIR)/rtl_equivalence_2_0_bad

# release 2.1 with release 2.2's pilot loop mends, from a reset with the memory test idle and the
# addresses of MBIST_CTRL and MBIST_STATUS out of reach, in four views of the held address bits
# (tools/rtl_equivalence.sh). The mends (clamped handover word, window length and shifts taken
# once for each window and dump, and the FFT's wait for the twiddles) change what the loop computes,
# so they are applied to release 2.1's copy as a patch, and the bench runs handover_clamp,
# window_change, shift_change and search_after_reset cover them.
LOOP_MENDS_PATCH = ref/release_2.2/loop_mends.patch
GOLDEN_2_1_MENDED_DIR = $(BUILD_DIR)/release_2.1_loop_mends
GOLDEN_2_1_MENDED_FILES = $(patsubst ref/release_2.1/%,$(GOLDEN_2_1_MENDED_DIR)/%,$(GOLDEN_2_1_FILES))

.PHONY: rtl_equivalence_2_1 rtl_equivalence_2_1_bad

$(GOLDEN_2_1_MENDED_DIR)/patched.stamp: $(GOLDEN_2_1_FILES) $(LOOP_MENDS_PATCH)
	rm -rf $(GOLDEN_2_1_MENDED_DIR)
	mkdir -p $(GOLDEN_2_1_MENDED_DIR)
	cp -r ref/release_2.1/rtl $(GOLDEN_2_1_MENDED_DIR)/
	patch -d $(GOLDEN_2_1_MENDED_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
		< $(LOOP_MENDS_PATCH) > $(GOLDEN_2_1_MENDED_DIR)/patch.log 2>&1 || { cat $(GOLDEN_2_1_MENDED_DIR)/patch.log; exit 1; }
	@if grep -Eiq 'fuzz|reject|fail|ignor' $(GOLDEN_2_1_MENDED_DIR)/patch.log; then \
		cat $(GOLDEN_2_1_MENDED_DIR)/patch.log; echo "$(LOOP_MENDS_PATCH) does not apply cleanly to release 2.1"; exit 1; fi
	touch $@

rtl_equivalence_2_1: $(GOLDEN_2_1_MENDED_DIR)/patched.stamp
	@$(RTL_EQUIVALENCE_ENV) RTL_EQUIVALENCE_FORM=memory_test_idle GOLDEN_FILES="$(GOLDEN_2_1_MENDED_FILES)" \
		tools/rtl_equivalence.sh $(BUILD_DIR)/rtl_equivalence_2_1

# a view of a bad copy ends in about 15 s, so each view gets 300 s here instead of 900 s
rtl_equivalence_2_1_bad: $(GOLDEN_2_1_MENDED_DIR)/patched.stamp
	@$(RTL_EQUIVALENCE_ENV) EQUIV_BUDGET_S=300 GOLDEN_FILES="$(GOLDEN_2_1_MENDED_FILES)" tests/rtl_equivalence_idle_bad.sh \
		$(BUILD_DIR)/rtl_equivalence_2_1_bad

# every RTL proof and its bad inputs, each run whatever the one before gave
RTL_EQUIVALENCE_ALL = rtl_equivalence_2_1 rtl_equivalence_2_1_bad rtl_equivalence rtl_equivalence_bad \
	rtl_equivalence_1_4_1 rtl_equivalence_1_4_1_bad rtl_equivalence_2_0 rtl_equivalence_2_0_bad

.PHONY: rtl_equivalence_all

rtl_equivalence_all:
	@status=0; for step in $(RTL_EQUIVALENCE_ALL); do \
		$(MAKE) --no-print-directory $$step > $(BUILD_DIR)/$$step.log 2>&1 && result=passed || { result=FAILED; status=1; }; \
		echo "$$step $$result"; \
	done; exit $$status
