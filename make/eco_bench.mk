# release 1.4.1 metal fix, on a patched copy of the frozen RTL: ack_q of each carrier reset by coef_rst

ECO_BENCH_DIR = $(BUILD_DIR)/eco_bench
ECO_RTL_DIR = $(BUILD_DIR)/eco_rtl
ECO_RTL_STAMP = $(ECO_RTL_DIR)/patched.stamp
ECO_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES))
ECO_BENCH_SOURCES = $(ECO_RTL_FILES) $(BENCH_MODELS) $(UNIT_DIR)/cells.v
ECO_BENCH_ENV = SIM="$(SIM) $(SIM_FLAGS)" BENCH_LOG_DIR=$(ECO_BENCH_DIR)

.PHONY: eco_rtl eco_unit_coef_first_read coef_xprop coef_xprop_bad coef_netlist coef_netlist_bad

# patched copy and its file list; any offset, fuzz or rejected hunk fails the copy
$(ECO_RTL_STAMP): $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp --parents $(RTL_FILES) $(ECO_RTL_DIR)
	patch -d $(ECO_RTL_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
		< $(ECO_PATCHES) > $(ECO_RTL_DIR)/patch.log 2>&1 || { cat $(ECO_RTL_DIR)/patch.log; exit 1; }
	@if grep -Eiq 'offset|fuzz|reject|fail|ignor' $(ECO_RTL_DIR)/patch.log; then \
		cat $(ECO_RTL_DIR)/patch.log; echo "eco_rtl: $(ECO_PATCHES) does not apply cleanly"; exit 1; fi
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_RTL_DIR)/files.f
	touch $@

eco_rtl: $(ECO_RTL_STAMP)

# the first-read unit bench, unchanged, on the patched RTL
eco_unit_coef_first_read: $(UNIT_DIR)/cells.v $(ECO_RTL_STAMP)
	@$(ECO_BENCH_ENV) scripts/run_bench.sh coef_first_read '^coef_first_read_tb PASS$$' $(ECO_BENCH_SOURCES) \
		tb/unit/coef_first_read_tb.sv --top coef_first_read_tb

# four-state coefficient reads at the earliest edge after power-up, the pin reset and each soft reset
COEF_XPROP_BENCH = tb/xprop/coef_read_xprop_tb.sv

coef_xprop: $(UNIT_DIR)/cells.v $(ECO_RTL_STAMP)
	@$(ECO_BENCH_ENV) scripts/run_bench.sh coef_xprop '^COEF XPROP PASS$$' $(ECO_BENCH_SOURCES) $(COEF_XPROP_BENCH) \
		--top coef_read_xprop_tb

# the same bench on the frozen RTL must fail, and only at the reads that the missing reset delays
coef_xprop_bad: $(UNIT_DIR)/cells.v
	@SIM="$(SIM) $(SIM_FLAGS)" tests/coef_read_bad.sh xprop \
		$(BENCH_SOURCES) $(COEF_XPROP_BENCH) --top coef_read_xprop_tb

# the first read on a flat netlist, from unknown registers and from a scan load of the staging
# toggles, coef_seen and ack_q at 1; NETLIST and CHAINS name the layout's netlist and chain listing
NETLIST ?= $(BUILD_DIR)/final.v
CHAINS ?= $(BUILD_DIR)/scan_chains.txt

coef_netlist:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) scripts/coef_netlist_sim.sh $(NETLIST) $(CHAINS) $(ECO_BENCH_DIR)/coef_netlist

# a netlist without the fix (release 1.4's) must fail at the first reads and pass the scan load
coef_netlist_bad:
	@SIM="$(SIM) $(SIM_FLAGS)" BUILD_DIR=$(BUILD_DIR) tests/coef_read_bad.sh netlist $(NETLIST) $(CHAINS)
