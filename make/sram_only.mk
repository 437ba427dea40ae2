# combinational cells whose loads are SRAM inputs alone, which scan capture cannot observe while
# test mode holds the SRAMs

SRAM_ONLY_NETLIST ?= $(SYNTH_NETLIST)
SRAM_ONLY_REPORT ?= $(BUILD_DIR)/sram_only_logic.txt
SRAM_ONLY_MAX ?= 0

.PHONY: sram_only_logic sram_only_logic_bad

sram_only_logic: $(SRAM_ONLY_NETLIST)
	@SRAM_ONLY_NETLIST=$(SRAM_ONLY_NETLIST) SRAM_ONLY_REPORT=$(SRAM_ONLY_REPORT) SRAM_ONLY_MAX=$(SRAM_ONLY_MAX) \
	$(PNR_RUN) tools/sram_only_logic.tcl > $(BUILD_DIR)/sram_only_logic.log 2>&1; status=$$?; \
	grep -E '^(CHECK|NOTE)' $(BUILD_DIR)/sram_only_logic.log || tail -20 $(BUILD_DIR)/sram_only_logic.log; exit $$status

# the bad netlist must fail with its four cells, the good one pass, and unreadable inputs fail
sram_only_logic_bad:
	@BUILD_DIR=$(BUILD_DIR) PNR="$(PNR)" PNR_FLAGS="$(PNR_FLAGS)" tests/sram_only_logic_bad.sh
