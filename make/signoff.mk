# the whole sign-off: the level rebuilt to GDS with its views, the sign-off command, then the
# project's own checks of what the command does not measure

SIGNOFF_OUT = $(BUILD_DIR)/signoff/$(TOP)
SIGNOFF_CHECKS = targets pins hold_buffers scan_shift scan_shift_gates loop_latency xprop gated_clocks read_views

# --record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff_checks power_breakdown drift_power

# the level rebuilt to GDS, the sign-off command, then the project's own checks on the layout; the
# pending list's locked first row lets any item be listed, so only the rows after it are counted
signoff:
	$(MAKE) --no-print-directory final gds late_image handoff_image views cross_ratio
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory power_breakdown || status=1; \
	$(MAKE) --no-print-directory drift_power || status=1; \
	open=$$(grep -v '^\*[[:space:]]' $(PENDING) | grep -cv '^\s*$$' || true); \
	if [ $$status -ne 0 ]; then echo "signoff: not passed"; \
	elif [ $$open -gt 0 ]; then echo "signoff: command and checks passed, $$open items open in $(PENDING)"; \
	else echo "signoff: command and checks passed"; fi; exit $$status

signoff_checks: $(SIGNOFF_CHECKS)

# power of the sign-off run by group and by unit; cells that synthesis named afresh count
# for the unit of the nearest register or macro that they feed
power_breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) --netlist $(FINAL_NETLIST) > $(BUILD_DIR)/power_breakdown.txt \
		|| { cat $(BUILD_DIR)/power_breakdown.txt; exit 1; }
	cat $(BUILD_DIR)/power_breakdown.txt

# the power of the drift run, in which the search and the pilot loop work: a figure beside the
# sustained workload's, from the sign-off command's power check alone
drift_power:
	$(SIGNOFF) run signoff/$(TOP)_drift.toml --only power -j $(THREADS) --out $(BUILD_DIR)/signoff_drift \
		> $(BUILD_DIR)/drift_power.log 2>&1 || { tail -20 $(BUILD_DIR)/drift_power.log; exit 1; }
	grep -E "^(PASS|FAIL)  power|^figures:" $(BUILD_DIR)/drift_power.log
