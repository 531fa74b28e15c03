TARGET_CHECKS := $(BUILD)/target_checks
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
final_views = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

# flat timing of all three levels, one mode and corner a session, with the
# slice's hand-off constraints. In a flat session the committed constraints
# would take their clock reference from every register of the slice, where
# the slice's budgets count from the top's own registers.
flat_constraints = $(foreach run,$(FLAT_RUNS),$(HANDOFF)/upf_slice/upf_slice_$(lastword $(subst _, ,$(run))).$(firstword $(subst _, ,$(run))).sdc)

flat-timing: $(final_views) $(flat_constraints)
	@mkdir -p $(TARGET_CHECKS)
	@failed=0; for run in $(FLAT_RUNS); do \
		MODE=$${run%_*} CORNER=$${run#*_} SDC=$(HANDOFF)/upf_slice/upf_slice_$${run#*_}.$${run%_*}.sdc \
		BUILD_ROOT=$(BUILD) OUT_DIR=$(TARGET_CHECKS) $(PNR) scripts/flat_timing.tcl \
			> $(TARGET_CHECKS)/flat_$$run.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL|      .* budget)' $(TARGET_CHECKS)/flat_$$run.log; \
		grep -q '^flat_timing .*: all passed' $(TARGET_CHECKS)/flat_$$run.log || failed=1; \
	done; exit $$failed

# one top net into u_bank3 made slow must fail flat setup and the port
# budget at that bank, and a gate moved onto a bank's port net must fail the
# port's resolution to its buffer. Both run on the hand-off constraints, as
# flat-timing does: with the top's own constraints the slice's mean clock
# arrival is taken over every level's registers, and on release 2.4's top
# the top sides of scan_en at u_bank3 and of 30 hdr_pipe ports then read up
# to 4.7 ps over, beside the one share the case makes (run 39).
FLAT_CASE_SDC := $(HANDOFF)/upf_slice/upf_slice_SS.func.sdc
flat-timing-case: $(final_views) $(FLAT_CASE_SDC)
	@mkdir -p $(TARGET_CHECKS)/case
	MODE=func CORNER=SS SDC=$(FLAT_CASE_SDC) BUILD_ROOT=$(BUILD) OUT_DIR=$(TARGET_CHECKS)/case EDIT=tests/cases/flat_slow_boundary.tcl \
		$(PNR) scripts/flat_timing.tcl > $(TARGET_CHECKS)/case/flat_slow_boundary.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  top to u_bank3: worst setup slack -" $(TARGET_CHECKS)/case/flat_slow_boundary.log
	grep -q "^FAIL  u_bank3 port budgets: 1 shares exceeded {top side of req_addr\[1\] by " $(TARGET_CHECKS)/case/flat_slow_boundary.log
	MODE=func CORNER=SS SDC=$(FLAT_CASE_SDC) BUILD_ROOT=$(BUILD) OUT_DIR=$(TARGET_CHECKS)/case EDIT=tests/cases/flat_port_unresolved.tcl \
		$(PNR) scripts/flat_timing.tcl > $(TARGET_CHECKS)/case/flat_port_unresolved.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  u_bank3 ports resolved to their buffers: 1 not {req_valid (2 cells: [^)]*)}$$" $(TARGET_CHECKS)/case/flat_port_unresolved.log
	test $$(grep "^FAIL" $(TARGET_CHECKS)/case/flat_port_unresolved.log | grep -vc "^FAIL  flat setup slack ") -eq 1
	@echo "flat_timing fails on tests/cases/flat_slow_boundary.tcl and flat_port_unresolved.tcl as it must"

# targets of the final layouts, and the IR split over the sign-off reports
target_check = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(2) $(PNR) scripts/check_targets.tcl

# check_targets.tcl reads the report of each level's sign-off run in
# SIGNOFF_REPORTS/LEVEL/, and each run of release 2.0 writes to
# build/signoff/CONFIG, named LEVEL$(SIGNOFF_GRADE), so links name them by level
SIGNOFF_GRADE := _1g2
SIGNOFF_RUNS := $(TARGET_CHECKS)/signoff

check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) $(HANDOFF)/upf_slice/upf_slice.lef
	@mkdir -p $(TARGET_CHECKS) $(SIGNOFF_RUNS)
	@for level in $(LEVELS); do ln -sfn ../../signoff/$${level}$(SIGNOFF_GRADE) $(SIGNOFF_RUNS)/$$level; done
	@failed=0; for level in $(LEVELS); do \
		if [ $$level != upf_slice ]; then \
			$(call target_check,$$level,STAGE=scan_swap) > $(TARGET_CHECKS)/targets_$${level}_start.log 2>&1 || failed=1; \
			grep -E '^(PASS|FAIL)' $(TARGET_CHECKS)/targets_$${level}_start.log; \
			grep -q "^check_targets $$level: all passed" $(TARGET_CHECKS)/targets_$${level}_start.log || failed=1; \
		fi; \
		$(call target_check,$$level,SIGNOFF_REPORTS=$(SIGNOFF_RUNS)) > $(TARGET_CHECKS)/targets_$$level.log 2>&1 || failed=1; \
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
	grep -q "^FAIL  upf_slice power of hdr_pipe: no report at tests/cases/targets_missing_report/hdr_pipe/report.json$$" $(CASES)/targets_missing_report.log
	$(call target_check,upf_slice,SIGNOFF_REPORTS=tests/cases/targets_power_reports) > $(CASES)/targets_power_reports.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice power of rule_bank 49\.580 mW, at most 37\.956 mW$$" $(CASES)/targets_power_reports.log
	grep -q "^FAIL  upf_slice power of hdr_pipe: tests/cases/targets_power_reports/hdr_pipe/report.json is the report of rule_bank$$" $(CASES)/targets_power_reports.log
	grep -q "^FAIL  upf_slice power of the slice: tests/cases/targets_power_reports/upf_slice/report.json holds no power_mw$$" $(CASES)/targets_power_reports.log
	grep -q "^FAIL  upf_slice power of the top's own cells: a figure is missing$$" $(CASES)/targets_power_reports.log
	test $$(grep -c "^FAIL" $(CASES)/targets_power_reports.log) -eq 4
	$(call target_check,upf_slice,SIGNOFF_REPORTS=tests/cases/targets_power_top) > $(CASES)/targets_power_top.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice power of the top's own cells 3\.800 mW, at most 3\.721 mW$$" $(CASES)/targets_power_top.log
	test $$(grep -c "^FAIL" $(CASES)/targets_power_top.log) -eq 1
	$(call target_check,upf_slice,SIGNOFF_REPORTS=tests/cases/targets_power_partitions) > $(CASES)/targets_power_partitions.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  upf_slice power of the top's own cells: the slice's report counts 151\.600 mW of partitions, their own runs 197\.000 mW$$" $(CASES)/targets_power_partitions.log
	test $$(grep -c "^FAIL" $(CASES)/targets_power_partitions.log) -eq 1
	$(call target_check,rule_bank,STAGE=scan_swap EDIT=tests/cases/targets_start_overfull.tcl) > $(CASES)/targets_start_overfull.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank utilization 5[34]\.[0-9]% at the start, +1\.[2-9] points from the planned 52%, within 1 point$$" $(CASES)/targets_start_overfull.log
	$(call target_check,rule_bank,EDIT=tests/cases/targets_spares_removed.tcl) > $(CASES)/targets_spares_removed.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank spare NAND2x1_ASAP7_75t_R: 60 of 75 planned left, 0 used by ECO, every row within [0-9.]* um of a free one (at 17[01]\.[0-9], [0-9.]*), at most 16\.0 um$$" $(CASES)/targets_spares_removed.log
	grep -q "^FAIL  rule_bank spares: 340 of 425 planned left, 0 used by ECO$$" $(CASES)/targets_spares_removed.log
	grep -q "^FAIL  rule_bank spares as the spares stage placed them: 340 of 425 with their master, place and orientation, 340 fixed, the gates with dont_touch spare_port0_" $(CASES)/targets_spares_removed.log
	$(call target_check,hdr_pipe,EDIT=tests/cases/targets_spares_used.tcl) > $(CASES)/targets_spares_used.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  hdr_pipe spare AOI21x1_ASAP7_75t_R: 71 of 76 planned left, 5 used by ECO, every row within 2[0-9]\.[0-9] um of a free one (at 92\.3, 4[0-9]\.[0-9]), at most 15\.0 um$$" $(CASES)/targets_spares_used.log
	grep -q "^PASS  hdr_pipe spares as the spares stage placed them: 1292 of 1292 with their master, place and orientation, 1292 fixed, the gates with dont_touch$$" $(CASES)/targets_spares_used.log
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
	$(call target_check,rule_bank,EDIT=tests/cases/targets_bank_wider.tcl) > $(CASES)/targets_bank_wider.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank die 172\.000 x 92\.340 um, within release 2\.1's 171\.774 x 92\.340 um$$" $(CASES)/targets_bank_wider.log
	$(call target_check,rule_bank,EDIT=tests/cases/targets_spare_flop_astray.tcl) > $(CASES)/targets_spare_flop_astray.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank spare flops: 25 of 25 planned, 24 clocked from clk through the tree, 24 on a scan chain spare_key0_sdfh_0 spare_port0_sdfh_0$$" $(CASES)/targets_spare_flop_astray.log
	test $$(grep -c "^FAIL" $(CASES)/targets_spare_flop_astray.log) -eq 1
	tclsh tests/cases/targets_slice_slvt_heavy.tcl $(BUILD)/rule_bank/final.def $(CASES)/targets_slice_slvt_heavy.def
	$(call target_check,upf_slice,PARTITION_DEFS="rule_bank $(CASES)/targets_slice_slvt_heavy.def") > $(CASES)/targets_slice_slvt_heavy.log 2>&1; test $$? -eq 1
	grep -q "^PASS  upf_slice SLVT [0-9]* of [0-9]* cells" $(CASES)/targets_slice_slvt_heavy.log
	grep -q "^FAIL  upf_slice slice SLVT [0-9]* of [0-9]* cells ([3-9][0-9]\.[0-9]%), at most 25%, the top [0-9]* of [0-9]*, 4 x rule_bank [0-9]* of [0-9]*, 1 x hdr_pipe [0-9]* of [0-9]*$$" $(CASES)/targets_slice_slvt_heavy.log
	tclsh scripts/abstract_pins.tcl $(HANDOFF)/upf_slice/upf_slice.lef $(CASES)/upf_slice_as_built.pins
	tclsh tests/cases/targets_lef_shifted_pin.tcl $(HANDOFF)/upf_slice/upf_slice.lef $(CASES)/targets_lef_shifted_pin.lef
	$(call target_check,upf_slice,RELEASE_PINS=$(CASES)/upf_slice_as_built.pins SLICE_LEF=$(CASES)/targets_lef_shifted_pin.lef) > $(CASES)/targets_lef_shifted_pin.log 2>&1; test $$? -eq 1
	grep -q "^PASS  upf_slice LEF hin_\* pins on the bottom edge: 579 of 579, 579 in the layout $$" $(CASES)/targets_lef_shifted_pin.log
	grep -q "^PASS  upf_slice LEF size [0-9.]* x [0-9.]* um against upf_slice_as_built.pins" $(CASES)/targets_lef_shifted_pin.log
	grep -q "^FAIL  upf_slice LEF pins against upf_slice_as_built.pins: 1258 of 1259 with the same direction, layer and place, 1 changed {hin_valid M[0-9] [0-9.]* 0\.000 [0-9.]* [0-9.]*, was M[0-9] [0-9.]* 0\.000 [0-9.]* [0-9.]*}$$" $(CASES)/targets_lef_shifted_pin.log
	rm -rf $(CASES)/handoff && cp -rs $(abspath $(HANDOFF)) $(CASES)/handoff
	rm $(CASES)/handoff/$$(cat tests/cases/targets_handoff_missing_view.txt)
	scripts/handoff_manifest.sh $(CASES)/handoff > $(CASES)/targets_handoff_missing_view.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank/rule_bank_FF.lib missing" $(CASES)/targets_handoff_missing_view.log
	@echo "check_targets and the hand-off manifest fail on each of the sixteen bad inputs"

.PHONY: flat-timing flat-timing-case check-targets check-targets-cases

# hand-off constraints, one file a mode and corner, with the clock reference
# that the routed layout gives at that corner written out
HANDOFF_MODES := func shift
HANDOFF_CHECKS := $(BUILD)/handoff_checks

define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2).$(3).sdc: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef constraints/$(1).$(3).sdc scripts/handoff_sdc.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $$(foreach part,$$($(1)_PARTITIONS),$$(call abstract_views,$$(part)))
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(3) CORNER=$(2) BUILD_DIR=$(BUILD)/$(1) OUT=$$@ $(PNR) scripts/handoff_sdc.tcl \
		> $(BUILD)/$(1)/handoff_sdc_$(2)_$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/handoff_sdc_$(2)_$(3).log; exit 1; }
	@grep '^handoff_sdc: .* reference' $(BUILD)/$(1)/handoff_sdc_$(2)_$(3).log
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(corner),$(mode))))))

# every hand-off constraints file must load alone in a plain timer with the
# hand-off netlist, SPEF and Liberty, so the hand-off ends with this check
check_handoff_sdc = HANDOFF=$(HANDOFF) WORK=$(HANDOFF_CHECKS) LEVEL=$(1) MODE=$(2) CORNER=$(3) $(4) sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# the six sessions of a level run side by side, each on one thread
check-handoff-sdc: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_CHECKS)
	@for level in $(LEVELS); do \
		for corner in $(ABSTRACT_CORNERS); do for mode in $(HANDOFF_MODES); do \
			$(call check_handoff_sdc,$$level,$$mode,$$corner) > $(HANDOFF_CHECKS)/$${level}_$${corner}_$$mode.log 2>&1 & \
		done; done; wait; \
	done
	@failed=0; for level in $(LEVELS); do for corner in $(ABSTRACT_CORNERS); do for mode in $(HANDOFF_MODES); do \
		log=$(HANDOFF_CHECKS)/$${level}_$${corner}_$$mode.log; \
		grep '^FAIL' $$log; \
		grep "^check_handoff_sdc $$level $$mode $$corner: " $$log || echo "check_handoff_sdc $$level $$mode $$corner: no verdict in $$log"; \
		grep -q "^check_handoff_sdc $$level $$mode $$corner: all passed$$" $$log || failed=1; \
	done; done; done; exit $$failed

handoff: check-handoff-sdc

# each bad input must fail the check with its own message
HANDOFF_CASES := $(HANDOFF_CHECKS)/case

check-handoff-sdc-cases: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_CASES)
	$(call check_handoff_sdc,rule_bank,func,SS,SDC=tests/cases/handoff_sdc_source.sdc) > $(HANDOFF_CASES)/source.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank func SS handoff_sdc_source.sdc names its generator: # the committed constraints" $(HANDOFF_CASES)/source.log
	grep -q "^FAIL  rule_bank func SS handoff_sdc_source.sdc reads no other file source constraints/rule_bank.func.sdc$$" $(HANDOFF_CASES)/source.log
	$(call check_handoff_sdc,rule_bank,func,SS,SDC=tests/cases/handoff_sdc_stale_pin.sdc) > $(HANDOFF_CASES)/stale_pin.log 2>&1; test $$? -eq 1
	grep -qF "FAIL  rule_bank func SS handoff_sdc_stale_pin.sdc: 1 warnings {Warning 363: handoff_sdc_stale_pin.sdc line 6, pin 'u_update.s9_stale\$$_DFF_P_/CLK' not found.}" $(HANDOFF_CASES)/stale_pin.log
	grep -qF "FAIL  rule_bank func SS handoff_sdc_stale_pin.sdc loads no: Error 130: handoff_sdc_stale_pin.sdc line 7, pin  not found." $(HANDOFF_CASES)/stale_pin.log
	grep -q "^FAIL  rule_bank func SS check_setup: [1-9][0-9]* findings {unconstrained " $(HANDOFF_CASES)/stale_pin.log
	$(call check_handoff_sdc,rule_bank,func,SS,SDC=$(HANDOFF_CASES)/no_constraints.sdc) > $(HANDOFF_CASES)/missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank func SS views: 1 of 20 missing $(HANDOFF_CASES)/no_constraints.sdc$$" $(HANDOFF_CASES)/missing.log
	$(call check_handoff_sdc,rule_bank,func,SS,SPEF=$(HANDOFF)/hdr_pipe/hdr_pipe.spef) > $(HANDOFF_CASES)/other_spef.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank func SS hdr_pipe.spef: [1-9][0-9]* warnings" $(HANDOFF_CASES)/other_spef.log
	@echo "check_handoff_sdc fails on each of the four bad inputs"

.PHONY: check-handoff-sdc check-handoff-sdc-cases

# every failing setup endpoint of a level's final layout, classed by the unit
# and kind of its start and end
timing-classes-%: $(BUILD)/%/final.def
	@mkdir -p $(TARGET_CHECKS)
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* OUT=$(TARGET_CHECKS)/classes_$*.tsv $(PNR) scripts/timing_classes.tcl \
		> $(TARGET_CHECKS)/classes_$*.log 2>&1 || { tail -20 $(TARGET_CHECKS)/classes_$*.log; exit 1; }
	python3 scripts/timing_classes.py $(TARGET_CHECKS)/classes_$*.tsv
