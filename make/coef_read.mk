# first coefficient read after power-up and resets, with ack_q of each carrier reset by coef_rst

COEF_READ_DIR = $(BUILD_DIR)/coef_read
COEF_READ_ENV = SIM="$(SIM) $(SIM_FLAGS)" BENCH_LOG_DIR=$(COEF_READ_DIR)

.PHONY: coef_xprop coef_xprop_bad coef_netlist coef_netlist_bad test_mode_srams test_mode_srams_bad test_mode_rtl \
	test_mode_rtl_bad

# release 1.4's RTL, without the reset: release 1.4.1's copy with the patch taken out again.
# The head RTL carries a comment inside the patch's context, so the patch does not reverse on it.
UNFIXED_RTL_DIR = $(COEF_READ_DIR)/release_1.4
UNFIXED_RTL_FILES = $(patsubst ref/release_1.4.1/%,$(UNFIXED_RTL_DIR)/%,$(GOLDEN_1_4_1_FILES))

$(UNFIXED_RTL_DIR)/reversed.stamp: $(GOLDEN_1_4_1_FILES) $(COEF_READ_PATCH)
	rm -rf $(UNFIXED_RTL_DIR)
	mkdir -p $(UNFIXED_RTL_DIR)
	cp -r ref/release_1.4.1/rtl $(UNFIXED_RTL_DIR)/
	patch -d $(UNFIXED_RTL_DIR) -p1 -R --fuzz=0 --batch --no-backup-if-mismatch \
		< $(COEF_READ_PATCH) > $(UNFIXED_RTL_DIR)/patch.log 2>&1 || { cat $(UNFIXED_RTL_DIR)/patch.log; exit 1; }
	@if grep -Eiq 'offset|fuzz|reject|fail|ignor' $(UNFIXED_RTL_DIR)/patch.log; then \
		cat $(UNFIXED_RTL_DIR)/patch.log; echo "$(COEF_READ_PATCH) does not reverse cleanly"; exit 1; fi
	touch $@

# four-state coefficient reads at the earliest edge after power-up, the pin reset and each soft reset
COEF_XPROP_BENCH = tb/xprop/coef_read_xprop_tb.sv

coef_xprop: $(UNIT_DIR)/cells.v
	@$(COEF_READ_ENV) scripts/run_bench.sh coef_xprop '^COEF XPROP PASS$$' $(BENCH_SOURCES) $(COEF_XPROP_BENCH) \
		--top coef_read_xprop_tb

# the same bench on release 1.4's RTL must fail, and only at the reads that the missing reset delays
coef_xprop_bad: $(UNIT_DIR)/cells.v $(UNFIXED_RTL_DIR)/reversed.stamp
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) tests/coef_read_bad.sh xprop \
		$(UNFIXED_RTL_FILES) $(BENCH_MODELS) $(UNIT_DIR)/cells.v $(COEF_XPROP_BENCH) --top coef_read_xprop_tb

# the first read on a flat netlist, from unknown registers and from a scan load of the staging
# toggles, coef_seen and ack_q at 1; NETLIST and CHAINS name the layout's netlist and chain listing
NETLIST ?= $(BUILD_DIR)/final.v
CHAINS ?= $(BUILD_DIR)/scan_chains.txt

coef_netlist:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) scripts/coef_netlist_sim.sh $(NETLIST) $(CHAINS) \
		$(COEF_READ_DIR)/coef_netlist

# release 1.4's RTL and the head RTL through the project's synthesis script, as netlists without
# scan chains for the bad input of the netlist bench
define coef_read_synth
$(COEF_READ_DIR)/$(1)_synth.v: $(2) $(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk $(FUNC_SDC) constraints/copper_dfe_common.sdc
	@mkdir -p $(COEF_READ_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(3)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DERATE=$(SYNTH_DERATE) SYNTH_NETLIST=$$@ \
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) > $(COEF_READ_DIR)/$(1)_synth.log 2>&1 \
	|| { tail -20 $(COEF_READ_DIR)/$(1)_synth.log; exit 1; }
endef
$(eval $(call coef_read_synth,release_1.4,$(UNFIXED_RTL_DIR)/reversed.stamp,$(UNFIXED_RTL_FILES)))
$(eval $(call coef_read_synth,head,$(DESIGN_JSON) $(RTL_FILES),$(RTL_FILES)))

# the bench from unknown registers must fail on release 1.4's netlist and pass on the head's, both
# synthesized. Release 1.4's layout is no longer built, so no netlist without the fix has scan
# chains, and the scan load groups get no bad input here; NETLIST and CHAINS are not read.
coef_netlist_bad: $(COEF_READ_DIR)/release_1.4_synth.v $(COEF_READ_DIR)/head_synth.v
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) tests/coef_read_bad.sh netlist $^

# coefficient words through scan patterns that set up a write of each carrier and the exit from
# test mode, with the rising edges at the nine SRAM clock pins counted, on NETLIST and CHAINS
TEST_MODE_SRAMS_DIR = $(BUILD_DIR)/test_mode_srams

test_mode_srams:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) scripts/test_mode_srams_sim.sh $(NETLIST) $(CHAINS) \
		$(TEST_MODE_SRAMS_DIR)

# the same bench on copies of NETLIST with the macro gates as release 2.0 had them, and closed on
# scan_en alone, must fail
test_mode_srams_bad:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) tests/test_mode_srams_bad.sh $(NETLIST) $(CHAINS)

# the extra bench's run through test mode on the RTL: the coefficient words written before it
# read back after a write of each carrier made in test mode, and no SRAM clock rises there
TEST_MODE_RTL_DIR = $(BUILD_DIR)/test_mode_rtl
EXTRA_BENCH_FILES = tb/axi_lite_master.sv tb/framer_lane_checker.sv tb/forwarded_clock_checker.sv \
	tb/copper_dfe_extra_tb.sv

# the run needs its probes inside dut, so the edge counts must be in the log
test_mode_rtl: $(UNIT_DIR)/cells.v
	@SIM="$(SIM) $(SIM_FLAGS)" BENCH_LOG_DIR=$(TEST_MODE_RTL_DIR) scripts/run_bench.sh test_mode_rtl '^BENCH PASS$$' \
		$(BENCH_SOURCES) $(EXTRA_BENCH_FILES) --top copper_dfe_extra_tb +define+SRAM_PROBES +test=test_mode_coefficients
	@grep -E '^test_mode_coefficients: ' $(TEST_MODE_RTL_DIR)/test_mode_rtl.log
	@[ "$$(grep -Ec '^test_mode_coefficients: .* rising edges: test mode 0, exit 0$$' \
		$(TEST_MODE_RTL_DIR)/test_mode_rtl.log)" -eq 9 ] || { echo "CHECK bench.test_mode_rtl no_edge_counts FAIL"; exit 1; }

# the same run on release 2.0's RTL and on a copy whose macro gates ignore test_mode must fail
test_mode_rtl_bad: $(UNIT_DIR)/cells.v
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" GOLDEN_FILES="$(GOLDEN_2_0_FILES)" \
		BENCH_MODELS="$(BENCH_MODELS) $(UNIT_DIR)/cells.v" BENCH_FILES="$(EXTRA_BENCH_FILES)" tests/test_mode_rtl_bad.sh
