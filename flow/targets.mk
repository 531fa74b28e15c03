TARGET_CHECKS := $(BUILD)/target_checks
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
final_views = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

# flat timing of all three levels, one mode and corner a session
flat-timing: $(final_views)
	@mkdir -p $(TARGET_CHECKS)
	@failed=0; for run in $(FLAT_RUNS); do \
		MODE=$${run%_*} CORNER=$${run#*_} BUILD_ROOT=$(BUILD) OUT_DIR=$(TARGET_CHECKS) $(PNR) scripts/flat_timing.tcl \
			> $(TARGET_CHECKS)/flat_$$run.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL|      .* budget)' $(TARGET_CHECKS)/flat_$$run.log; \
		grep -q '^flat_timing .*: all passed' $(TARGET_CHECKS)/flat_$$run.log || failed=1; \
	done; exit $$failed

# one top net into u_bank3 made slow must fail flat setup and the port
# budget at that bank, and a gate moved onto a bank's port net must fail the
# port's resolution to its buffer
flat-timing-case: $(final_views)
	@mkdir -p $(TARGET_CHECKS)/case
	MODE=func CORNER=SS BUILD_ROOT=$(BUILD) OUT_DIR=$(TARGET_CHECKS)/case EDIT=tests/cases/flat_slow_boundary.tcl \
		$(PNR) scripts/flat_timing.tcl > $(TARGET_CHECKS)/case/flat_slow_boundary.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  top to u_bank3: worst setup slack -" $(TARGET_CHECKS)/case/flat_slow_boundary.log
	grep -q "^FAIL  u_bank3 port budgets: 1 shares exceeded {top side of req_addr\[1\] by " $(TARGET_CHECKS)/case/flat_slow_boundary.log
	MODE=func CORNER=SS BUILD_ROOT=$(BUILD) OUT_DIR=$(TARGET_CHECKS)/case EDIT=tests/cases/flat_port_unresolved.tcl \
		$(PNR) scripts/flat_timing.tcl > $(TARGET_CHECKS)/case/flat_port_unresolved.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  u_bank3 ports resolved to their buffers: 1 not {req_valid (2 cells: [^)]*)}$$" $(TARGET_CHECKS)/case/flat_port_unresolved.log
	test $$(grep -c "^FAIL" $(TARGET_CHECKS)/case/flat_port_unresolved.log) -eq 1
	@echo "flat_timing fails on tests/cases/flat_slow_boundary.tcl and flat_port_unresolved.tcl as it must"

# targets of the final layouts, and the IR split over the sign-off reports
target_check = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) $(PNR) scripts/check_targets.tcl

check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) $(HANDOFF)/upf_slice/upf_slice.lef
	@mkdir -p $(TARGET_CHECKS)
	@failed=0; for level in $(LEVELS); do \
		if [ $$level != upf_slice ]; then \
			$(call target_check,$$level,STAGE=scan_swap) > $(TARGET_CHECKS)/targets_$${level}_start.log 2>&1 || failed=1; \
			grep -E '^(PASS|FAIL)' $(TARGET_CHECKS)/targets_$${level}_start.log; \
			grep -q "^check_targets $$level: all passed" $(TARGET_CHECKS)/targets_$${level}_start.log || failed=1; \
		fi; \
		$(call target_check,$$level) > $(TARGET_CHECKS)/targets_$$level.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)|utilization' $(TARGET_CHECKS)/targets_$$level.log; \
		grep -q "^check_targets $$level: all passed" $(TARGET_CHECKS)/targets_$$level.log || failed=1; \
	done; exit $$failed

# each bad input must fail its own check
CASES := $(TARGET_CHECKS)/case

check-targets-cases: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) $(BUILD)/rule_bank/scan_swap.def $(HANDOFF)/MANIFEST
	@mkdir -p $(CASES)
	$(call target_check,hdr_pipe,EDIT=tests/cases/targets_moved_pin.tcl) > $(CASES)/targets_moved_pin.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  hdr_pipe hin_\* pins on the bottom edge: 578 of 579 hin_valid" $(CASES)/targets_moved_pin.log
	$(call target_check,rule_bank,EDIT=tests/cases/targets_slvt_heavy.tcl) > $(CASES)/targets_slvt_heavy.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank SLVT .* at most 25%" $(CASES)/targets_slvt_heavy.log
	$(call target_check,upf_slice,SIGNOFF_REPORTS=tests/cases/targets_missing_report) > $(CASES)/targets_missing_report.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice IR drop of hdr_pipe: no report" $(CASES)/targets_missing_report.log
	grep -q "^FAIL  upf_slice IR drop through hdr_pipe and the top: a figure is missing" $(CASES)/targets_missing_report.log
	$(call target_check,rule_bank,STAGE=scan_swap EDIT=tests/cases/targets_start_overfull.tcl) > $(CASES)/targets_start_overfull.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank utilization 5[34]\.[0-9]% at the start, +1\.[2-9] points from the planned 52%, within 1 point$$" $(CASES)/targets_start_overfull.log
	tclsh tests/cases/targets_lef_east_pin.tcl $(HANDOFF)/upf_slice/upf_slice.lef $(CASES)/targets_lef_east_pin.lef
	$(call target_check,upf_slice,SLICE_LEF=$(CASES)/targets_lef_east_pin.lef) > $(CASES)/targets_lef_east_pin.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice LEF hin_\* pins on the bottom edge: 578 of 579, 579 in the layout hin_valid$$" $(CASES)/targets_lef_east_pin.log
	tclsh tests/cases/targets_lef_reserved_obstruction.tcl $(HANDOFF)/upf_slice/upf_slice.lef $(CASES)/targets_lef_reserved_obstruction.lef
	$(call target_check,upf_slice,SLICE_LEF=$(CASES)/targets_lef_reserved_obstruction.lef) > $(CASES)/targets_lef_reserved_obstruction.log 2>&1; test $$? -eq 1
	awk '/^FAIL  upf_slice LEF [0-9]+ of [0-9]+ reserved M7 tracks free, [0-9]+ under their own blockage, blocked at x = 57\.616 by OBS 57\.500 170\.000 57\.700 172\.000$$/ && $$4 == $$6 - 1 && $$11 == $$6 { found = 1 } END { exit !found }' $(CASES)/targets_lef_reserved_obstruction.log
	tclsh tests/cases/targets_lef_unparsed.tcl $(HANDOFF)/upf_slice/upf_slice.lef $(CASES)/targets_lef_unparsed.lef
	$(call target_check,upf_slice,SLICE_LEF=$(CASES)/targets_lef_unparsed.lef) > $(CASES)/targets_lef_unparsed.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice LEF targets_lef_unparsed.lef: 1259 pins, 1 lines unparsed {[0-9]*: POLYGON  10 10 10.032 10 10.032 20 10 20 ;}$$" $(CASES)/targets_lef_unparsed.log
	$(call target_check,upf_slice,SLICE_LEF=$(CASES)/no_abstract.lef) > $(CASES)/targets_lef_missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice LEF: no abstract at $(CASES)/no_abstract.lef" $(CASES)/targets_lef_missing.log
	rm -rf $(CASES)/handoff && cp -rs $(abspath $(HANDOFF)) $(CASES)/handoff
	rm $(CASES)/handoff/$$(cat tests/cases/targets_handoff_missing_view.txt)
	scripts/handoff_manifest.sh $(CASES)/handoff > $(CASES)/targets_handoff_missing_view.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank/rule_bank_FF.lib missing" $(CASES)/targets_handoff_missing_view.log
	@echo "check_targets and the hand-off manifest fail on each of the nine bad inputs"

.PHONY: flat-timing flat-timing-case check-targets check-targets-cases
