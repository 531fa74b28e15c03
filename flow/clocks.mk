# each level's tree on its final layout, on wires extracted afresh, at SS and
# FF in mode func, and the partitions' registers against the top's in flat
# timing
CLOCK_CHECKS := $(BUILD)/clock_checks
CLOCK_LEVELS := rule_bank hdr_pipe upf_slice
CLOCK_CORNERS := SS FF
clock_parasitics = LEVEL=$(1) BUILD_DIR=$(2) SPEF=$(3) $(PNR) scripts/clock_parasitics.tcl
check_clocks = LEVEL=$(1) BUILD_DIR=$(2) CORNER=$(3) MODE=func SPEF=$(4) OUT_DIR=$(5) $(6) $(PNR) scripts/check_clocks.tcl
check_clock_leads = LEVEL=upf_slice BUILD_DIR=$(BUILD)/upf_slice CORNER=$(1) MODE=func SPEF_DIR=$(2) OUT_DIR=$(3) $(PNR) scripts/check_clock_leads.tcl

check-clocks: $(foreach level,$(CLOCK_LEVELS),$(BUILD)/$(level)/final.def) $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF)/upf_slice/upf_slice_$(corner).func.sdc)
	@mkdir -p $(CLOCK_CHECKS)
	@failed=0; for level in $(CLOCK_LEVELS); do \
		$(call clock_parasitics,$$level,$(BUILD)/$$level,$(CLOCK_CHECKS)/$$level.spef) > $(CLOCK_CHECKS)/parasitics_$$level.log 2>&1 \
			|| { failed=1; echo "FAIL  $$level parasitics: see $(CLOCK_CHECKS)/parasitics_$$level.log"; continue; }; \
		for corner in $(CLOCK_CORNERS); do \
			log=$(CLOCK_CHECKS)/$${level}_$$corner.log; \
			$(call check_clocks,$$level,$(BUILD)/$$level,$$corner,$(CLOCK_CHECKS)/$$level.spef,$(CLOCK_CHECKS),) > $$log 2>&1 || failed=1; \
			grep -E '^(PASS|FAIL)' $$log; \
			grep -q "^check_clocks $$level $$corner: all passed$$" $$log || { failed=1; grep -q "^check_clocks $$level $$corner: " $$log || echo "FAIL  $$level $$corner: no verdict in $$log"; }; \
		done; \
	done; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_CHECKS)/flat_$$corner.log; \
		$(call check_clock_leads,$$corner,$(CLOCK_CHECKS),$(CLOCK_CHECKS)) > $$log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $$log; \
		grep -q "^check_clock_leads $$corner: all passed$$" $$log || { failed=1; grep -q "^check_clock_leads $$corner: " $$log || echo "FAIL  flat $$corner: no verdict in $$log"; }; \
	done; exit $$failed

# A copy of the bank with the leaf buffer of its latest register sized down
# to a BUFx2, a skew bound below the bank's figure, a missing database and
# missing wires must each fail. The copy and the bank's own figure are shown
# over their bound first. The copy is timed on the bank's own extracted wires,
# because the smaller buffer's pins no longer meet the routed ones.
CLOCK_CASES := $(CLOCK_CHECKS)/case
CLOCK_BANK_LOG := $(CLOCK_CASES)/rule_bank_SS.log

check-clocks-cases: $(BUILD)/rule_bank/final.def $(HANDOFF)/upf_slice/upf_slice_SS.func.sdc
	@rm -rf $(CLOCK_CASES) && mkdir -p $(CLOCK_CASES)/leaf/rule_bank $(CLOCK_CASES)/missing/rule_bank $(CLOCK_CASES)/no_wires
	$(call clock_parasitics,rule_bank,$(BUILD)/rule_bank,$(CLOCK_CASES)/rule_bank.spef) > $(CLOCK_CASES)/parasitics.log 2>&1
	LEVEL=rule_bank BUILD_DIR=$(BUILD)/rule_bank CORNER=SS MODE=func SPEF=$(CLOCK_CASES)/rule_bank.spef CASE_DB=$(CLOCK_CASES)/leaf/rule_bank/final.odb \
		$(PNR) tests/cases/clocks_leaf_sized_down.tcl > $(CLOCK_CASES)/leaf_sized_down.log 2>&1
	@grep "^clocks case: " $(CLOCK_CASES)/leaf_sized_down.log
	awk '/^clocks case: / { found = 1; exit !($$(NF - 4) + 0 > 25) } END { if (!found) exit 1 }' $(CLOCK_CASES)/leaf_sized_down.log
	ln -s $(abspath $(BUILD))/rule_bank/rule_bank_SS.latency $(CLOCK_CASES)/leaf/rule_bank/rule_bank_SS.latency
	$(call check_clocks,rule_bank,$(CLOCK_CASES)/leaf/rule_bank,SS,$(CLOCK_CASES)/rule_bank.spef,$(CLOCK_CASES)/leaf,) > $(CLOCK_CASES)/leaf.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank SS skew [0-9.]* ps, at most 25 ps: " $(CLOCK_CASES)/leaf.log
	$(call check_clocks,rule_bank,$(BUILD)/rule_bank,SS,$(CLOCK_CASES)/rule_bank.spef,$(CLOCK_CASES),) > $(CLOCK_BANK_LOG) 2>&1
	@echo "rule_bank SS $$(grep -o 'skew [0-9.]* ps' $(CLOCK_BANK_LOG)), against $$(grep -o '[0-9.]*$$' tests/cases/clocks_bank_bound_low.tcl) ps in tests/cases/clocks_bank_bound_low.tcl"
	test "$$(grep -o 'skew [0-9.]* ps' $(CLOCK_BANK_LOG) | awk '{ print ($$2 > 20) }')" = 1
	$(call check_clocks,rule_bank,$(BUILD)/rule_bank,SS,$(CLOCK_CASES)/rule_bank.spef,$(CLOCK_CASES),EDIT=tests/cases/clocks_bank_bound_low.tcl) > $(CLOCK_CASES)/bound_low.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank SS skew [0-9.]* ps, at most 20 ps: " $(CLOCK_CASES)/bound_low.log
	test $$(grep -c "^FAIL" $(CLOCK_CASES)/bound_low.log) -eq 1
	$(call check_clocks,rule_bank,$(CLOCK_CASES)/missing/rule_bank,SS,$(CLOCK_CASES)/rule_bank.spef,$(CLOCK_CASES)/missing,) > $(CLOCK_CASES)/missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank SS inputs: 1 of 4 missing [^ ]*/case/missing/rule_bank/final.odb$$" $(CLOCK_CASES)/missing.log
	$(call check_clock_leads,SS,$(CLOCK_CASES)/no_wires,$(CLOCK_CASES)/no_wires) > $(CLOCK_CASES)/no_wires.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  flat SS inputs: 4 of 8 missing " $(CLOCK_CASES)/no_wires.log
	@echo "check_clocks and check_clock_leads fail on a leaf sized down, a low bound, a missing database and missing wires as they must"

.PHONY: check-clocks check-clocks-cases
