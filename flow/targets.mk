TARGET_CHECKS := $(BUILD)/target_checks
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
final_views = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

# flat timing of all three levels, one mode and corner a session
flat-timing: $(final_views)
	@mkdir -p $(TARGET_CHECKS)
	@failed=0; for run in $(FLAT_RUNS); do \
		MODE=$${run%_*} CORNER=$${run#*_} OUT_DIR=$(TARGET_CHECKS) $(PNR) scripts/flat_timing.tcl \
			> $(TARGET_CHECKS)/flat_$$run.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL|      .* budget)' $(TARGET_CHECKS)/flat_$$run.log; \
		grep -q '^flat_timing .*: all passed' $(TARGET_CHECKS)/flat_$$run.log || failed=1; \
	done; exit $$failed

# One top net into u_bank3 made slow must fail flat setup at that bank.
flat-timing-case: $(final_views)
	@mkdir -p $(TARGET_CHECKS)/case
	MODE=func CORNER=SS OUT_DIR=$(TARGET_CHECKS)/case EXTRA_SPEF=tests/cases/flat_slow_boundary.spef \
		$(PNR) scripts/flat_timing.tcl > $(TARGET_CHECKS)/case/flat_slow_boundary.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  top to u_bank3: worst setup slack -" $(TARGET_CHECKS)/case/flat_slow_boundary.log
	@echo "flat_timing fails on tests/cases/flat_slow_boundary.spef as it must"

# targets of the final layouts, and the IR split over the sign-off reports
target_check = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) $(PNR) scripts/check_targets.tcl

check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@mkdir -p $(TARGET_CHECKS)
	@failed=0; for level in $(LEVELS); do \
		if [ $$level != upf_slice ]; then \
			$(call target_check,$$level,STAGE=scan_stitch) > $(TARGET_CHECKS)/targets_$${level}_start.log 2>&1 || failed=1; \
			grep 'utilization' $(TARGET_CHECKS)/targets_$${level}_start.log; \
		fi; \
		$(call target_check,$$level) > $(TARGET_CHECKS)/targets_$$level.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)|utilization' $(TARGET_CHECKS)/targets_$$level.log; \
		grep -q "^check_targets $$level: all passed" $(TARGET_CHECKS)/targets_$$level.log || failed=1; \
	done; exit $$failed

# Each bad input must fail its own check.
check-targets-cases: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@mkdir -p $(TARGET_CHECKS)/case
	$(call target_check,hdr_pipe,EDIT=tests/cases/targets_moved_pin.tcl) > $(TARGET_CHECKS)/case/targets_moved_pin.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  hdr_pipe hin_\* pins on the bottom edge: 578 of 579 hin_valid" $(TARGET_CHECKS)/case/targets_moved_pin.log
	$(call target_check,rule_bank,EDIT=tests/cases/targets_slvt_heavy.tcl) > $(TARGET_CHECKS)/case/targets_slvt_heavy.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank SLVT .* at most 25%" $(TARGET_CHECKS)/case/targets_slvt_heavy.log
	$(call target_check,upf_slice,SIGNOFF_REPORTS=tests/cases/targets_missing_report) > $(TARGET_CHECKS)/case/targets_missing_report.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice IR drop of hdr_pipe: no report" $(TARGET_CHECKS)/case/targets_missing_report.log
	grep -q "^FAIL  upf_slice IR drop through hdr_pipe and the top: a figure is missing" $(TARGET_CHECKS)/case/targets_missing_report.log
	@echo "check_targets fails on each of the three bad inputs"

.PHONY: flat-timing flat-timing-case check-targets check-targets-cases
