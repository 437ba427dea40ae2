# the whole sign-off: the level rebuilt to GDS with its views, the sign-off command, then the
# project's own checks of what the command does not measure

SIGNOFF_OUT = $(BUILD_DIR)/signoff/$(TOP)
SIGNOFF_CHECKS = targets scan_shift loop_latency xprop read_views

# --record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff_checks

signoff:
	$(MAKE) --no-print-directory final gds late_image handoff_image views cross_ratio
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "signoff: command and checks passed" || echo "signoff: not passed"; exit $$status

signoff_checks: $(SIGNOFF_CHECKS)
