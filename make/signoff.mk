# the whole sign-off: the level rebuilt to GDS with its views, the sign-off command, then the
# project's own checks of what the command does not measure

SIGNOFF_OUT = $(BUILD_DIR)/signoff/$(TOP)
SIGNOFF_CHECKS = targets scan_shift loop_latency xprop read_views

# --record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff_checks

# release 1.0 is built and signed off first, then the ECO of release 1.1 on its final database,
# whose layout the project's own checks then read, with the stand-in for the equivalence check
# that tb/pending lists
signoff:
	$(MAKE) --no-print-directory final gds late_image handoff_image views cross_ratio
	$(MAKE) --no-print-directory eco_source eco_synth eco_gds eco_images eco_views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco_signoff || status=1; \
	for check in $(ECO_CHECKS) equivalence; do \
		$(MAKE) --no-print-directory eco_$$check || { echo "signoff: $$check failed on the ECO layout"; status=1; }; \
	done; \
	open=$$(grep -cv '^\s*$$' $(PENDING) || true); \
	if [ $$status -ne 0 ]; then echo "signoff: not passed"; \
	elif [ $$open -gt 0 ]; then echo "signoff: command and checks passed, $$open items open in $(PENDING)"; \
	else echo "signoff: command and checks passed"; fi; exit $$status

signoff_checks: $(SIGNOFF_CHECKS)
