# the whole sign-off: the level rebuilt to GDS with its views, the sign-off command at each speed
# grade, then the project's own checks of what the command does not measure

# the compact derivative's configurations, which releases 2.0 and 2.1 share; each includes only its own locked limits
SIGNOFF_NAME = copper_dfe_compact

# speed grades: the layout is built at the first, and each grade has its own configuration, core
# period (ps), sign-off folder, views, cross-ratio report and target logs
GRADES = 1351 1228
GRADE_SUFFIX_1351 =
GRADE_SUFFIX_1228 = _1228
GRADE_PERIOD_1351 = 739.82
GRADE_PERIOD_1228 = 813.8
grade_out = $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)$(GRADE_SUFFIX_$(1))

SIGNOFF_OUT = $(call grade_out,1351)
SIGNOFF_CHECKS = pins final_floorplan hold_buffers scan_shift scan_shift_gates loop_latency xprop gated_clocks \
	coef_netlist rtl_equivalence_2_1 place_checks test_mode_srams test_mode_srams_bad \
	test_mode_rtl test_mode_rtl_bad unit_mbist_faults sram_only_logic sram_inputs
GRADE_CHECKS = views targets cross_ratio read_views failing_classes worst_paths power_breakdown drift_power

# --record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff_checks grade_checks power_breakdown drift_power failing_classes worst_paths \
	$(foreach grade,$(GRADES),signoff_$(grade) grade_checks_$(grade))

# the 1228.8 MHz grade's design description: design.json with its core period
$(BUILD_DIR)/design_1228.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json 0.8138 $@

# the sign-off command at one grade
define grade_signoff
signoff_$(1): $(BUILD_DIR)/design_1228.json
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME)$(GRADE_SUFFIX_$(1)).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(call grade_out,$(1))

# the project's checks that read a grade's timing or power, with that grade's period
grade_checks_$(1):
	@status=0; \
	for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory $$$$check GRADE_PERIOD=$(GRADE_PERIOD_$(1)) SIGNOFF_OUT=$(call grade_out,$(1)) \
			GRADE_SUFFIX=$(GRADE_SUFFIX_$(1)) VIEWS_DIR=$(BUILD_DIR)/views$(GRADE_SUFFIX_$(1)) \
			CROSS_RATIO_STEM=$(BUILD_DIR)/cross_ratio$(GRADE_SUFFIX_$(1)) \
			|| { echo "signoff: $$$$check failed at grade $(1)"; status=1; }; \
	done; exit $$$$status
endef
$(foreach grade,$(GRADES),$(eval $(call grade_signoff,$(grade))))

# the release rebuilt to GDS with its views, the sign-off command at both grades, then the project's
# own checks; the pending list's locked first row lets any item be listed, so only the rows after
# it are counted
signoff:
	$(MAKE) --no-print-directory final gds late_image handoff_image views $(BUILD_DIR)/design_1228.json
	@status=0; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory signoff_$$grade || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory grade_checks_$$grade || status=1; \
	done; \
	open=$$(grep -v '^\*[[:space:]]' $(PENDING) | grep -cv '^\s*$$' || true); \
	if [ $$status -ne 0 ]; then echo "signoff: not passed"; \
	elif [ $$open -gt 0 ]; then echo "signoff: command and checks passed at both grades, $$open items open in $(PENDING)"; \
	else echo "signoff: command and checks passed at both grades"; fi; exit $$status

signoff_checks: $(SIGNOFF_CHECKS)

# power of a grade's sign-off run by group and by unit; cells that synthesis named afresh count
# for the unit of the nearest register or macro that they feed
power_breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) --netlist $(FINAL_NETLIST) \
		> $(BUILD_DIR)/power_breakdown$(GRADE_SUFFIX).txt || { cat $(BUILD_DIR)/power_breakdown$(GRADE_SUFFIX).txt; exit 1; }
	cat $(BUILD_DIR)/power_breakdown$(GRADE_SUFFIX).txt

# the power of the drift run, in which the search and the pilot loop work: a figure beside the
# sustained workload's, from the sign-off command's power check alone
drift_power: $(BUILD_DIR)/design_1228.json
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME)$(GRADE_SUFFIX)_drift.toml --only power -j $(THREADS) \
		--out $(BUILD_DIR)/signoff_drift$(GRADE_SUFFIX) > $(BUILD_DIR)/drift_power$(GRADE_SUFFIX).log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/drift_power$(GRADE_SUFFIX).log; exit 1; }
	grep -E "^(PASS|FAIL)  power|^figures:" $(BUILD_DIR)/drift_power$(GRADE_SUFFIX).log

# failing ends by domain, class and unit, and the worst path of each mode, corner and check, from a
# grade's sign-off timing
failing_classes:
	python3 scripts/failing_classes.py $(SIGNOFF_OUT)/timing > $(BUILD_DIR)/failing_classes$(GRADE_SUFFIX).txt \
		|| { cat $(BUILD_DIR)/failing_classes$(GRADE_SUFFIX).txt; exit 1; }
	grep -E "^(func|shift|failing)" $(BUILD_DIR)/failing_classes$(GRADE_SUFFIX).txt

worst_paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing "$(SIGNOFF_OUT)" > $(BUILD_DIR)/worst_paths$(GRADE_SUFFIX).txt \
		|| { tail -3 $(BUILD_DIR)/worst_paths$(GRADE_SUFFIX).txt; exit 1; }
	grep "^====" $(BUILD_DIR)/worst_paths$(GRADE_SUFFIX).txt
