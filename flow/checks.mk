# netlist simulations
# CASE=tests/cases/netlist_*.txt runs a check on a faulty copy, which must fail
NETLIST_LEVELS := rule_bank hdr_pipe upf_slice
netlist_check = BUILD=$(BUILD) SIM="$(SIM)" scripts/netlist_check.sh $(1) $(2) $(CASE)

check-scan: $(addprefix check-scan-,$(NETLIST_LEVELS))

$(addprefix check-scan-,$(NETLIST_LEVELS)): check-scan-%:
	@$(call netlist_check,scan,$*)

check-reset-x:
	@$(call netlist_check,reset,upf_slice)

check-latency:
	@$(call netlist_check,latency,upf_slice)

check-netlist: check-scan check-reset-x check-latency

.PHONY: check-scan $(addprefix check-scan-,$(NETLIST_LEVELS)) check-reset-x check-latency check-netlist

# static drop of the bank with every cell at the default activity, an
# estimate beside sign-off's ir check, which runs on the workload
IR_DEFAULT := $(BUILD)/rule_bank/ir_default
ir_default = LEVEL=rule_bank BUILD_DIR=$(BUILD)/rule_bank OUT_DIR=$(IR_DEFAULT)$(1) LIMITS=signoff/rule_bank$(SIGNOFF_GRADE).limits.toml $(2) $(PNR) scripts/ir_default_activity.tcl

ir-default-activity: $(BUILD)/rule_bank/final.def $(BUILD)/rule_bank/final.spef
	@mkdir -p $(IR_DEFAULT)
	@$(call ir_default,,) > $(IR_DEFAULT)/ir.log 2>&1; \
		grep -E '^(PASS|FAIL|      )' $(IR_DEFAULT)/ir.log; \
		grep -q '^ir_default_activity rule_bank: all passed' $(IR_DEFAULT)/ir.log

# the action column without its VDD straps, and a missing SPEF, must fail
ir-default-activity-case: $(BUILD)/rule_bank/final.def $(BUILD)/rule_bank/final.spef
	@mkdir -p $(IR_DEFAULT)/case
	$(call ir_default,/case,EDIT=tests/cases/ir_strap_removed.tcl) > $(IR_DEFAULT)/case/strap_removed.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank VDD grid: [0-9]* unconnected shapes, the first on M1 at ([0-9.]*, [0-9.]*) um in column [0-9.]* to [0-9.]* um$$" \
		$(IR_DEFAULT)/case/strap_removed.log
	grep -q "^PASS  rule_bank VSS static drop" $(IR_DEFAULT)/case/strap_removed.log
	$(call ir_default,/case,SPEF=$(IR_DEFAULT)/case/missing.spef) > $(IR_DEFAULT)/case/missing_spef.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rule_bank parasitics: no SPEF at $(IR_DEFAULT)/case/missing.spef$$" $(IR_DEFAULT)/case/missing_spef.log
	@echo "ir_default_activity fails on tests/cases/ir_strap_removed.tcl and a missing SPEF as it must"

.PHONY: ir-default-activity ir-default-activity-case
