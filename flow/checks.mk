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

# power of every level split by unit and category, from the sign-off runs in
# SIGNOFF_DIR (each level's in LEVEL$(SIGNOFF_GRADE)/), which may be another
# build's
SIGNOFF_DIR ?= $(BUILD)/signoff
POWER := $(BUILD)/power
POWER_LEVELS := rule_bank hdr_pipe upf_slice
upf_slice_POWER_PARTITIONS := rule_bank hdr_pipe
power_breakdown = python3 scripts/power_breakdown.py --level $(1) --signoff-dir $(2)/$(1)$(SIGNOFF_GRADE) \
	--limits $(or $(3),signoff/$(1)$(SIGNOFF_GRADE).limits.toml) \
	$(foreach partition,$($(1)_POWER_PARTITIONS),--partition $(partition)=$(2)/$(partition)$(SIGNOFF_GRADE))

power-breakdown: $(addprefix power-breakdown-,$(POWER_LEVELS))

$(addprefix power-breakdown-,$(POWER_LEVELS)): power-breakdown-%:
	@mkdir -p $(POWER)
	@$(call power_breakdown,$*,$(SIGNOFF_DIR)) --out $(POWER)/breakdown_$*.txt > $(POWER)/breakdown_$*.log 2>&1 \
		|| { cat $(POWER)/breakdown_$*.log; exit 1; }
	@grep -E '^  (agrees|DIFFERS) ' $(POWER)/breakdown_$*.txt

# a bank run with an unparsed activity line, and one priced at 2.0 mW a
# memory against its sign-off at 3.0 mW, must fail
POWER_CASES := $(POWER)/case

power-breakdown-case:
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)/rule_bank$(SIGNOFF_GRADE)/activity
	@cd $(POWER_CASES)/rule_bank$(SIGNOFF_GRADE) && for item in report.json power layout; do \
		ln -s $(abspath $(SIGNOFF_DIR))/rule_bank$(SIGNOFF_GRADE)/$$item $$item; done
	@cat $(SIGNOFF_DIR)/rule_bank$(SIGNOFF_GRADE)/activity/activity.tcl tests/cases/power_activity_unparsed.tcl \
		> $(POWER_CASES)/rule_bank$(SIGNOFF_GRADE)/activity/activity.tcl
	$(call power_breakdown,rule_bank,$(POWER_CASES)) > $(POWER_CASES)/unparsed.log 2>&1; test $$? -eq 1
	grep -q "activity.tcl:[0-9]*: unparsed line: set ::so::activity(u_k0.u_macro.clk) 2.39808e+09$$" $(POWER_CASES)/unparsed.log
	$(call power_breakdown,rule_bank,$(SIGNOFF_DIR),tests/cases/power_locked_2mw.limits.toml) > $(POWER_CASES)/locked.log 2>&1; test $$? -eq 1
	grep -q "^  DIFFERS  breakdown total against power_mw: 42.566 against 49.566 mW$$" $(POWER_CASES)/locked.log
	grep -q "differs from the sign-off report by more than 1%$$" $(POWER_CASES)/locked.log
	@echo "power_breakdown fails on an unparsed activity line and on a locked memory power unlike sign-off's, as it must"

.PHONY: power-breakdown $(addprefix power-breakdown-,$(POWER_LEVELS)) power-breakdown-case

# the top's stream and timestamp port buffers at their floorplan places, and
# the banks' registers within their lead over the top's
PORT_BUFFERS := $(BUILD)/upf_slice/port_buffers
port_buffers = LEVEL=upf_slice BUILD_DIR=$(BUILD)/upf_slice TABLE=$(PORT_BUFFERS)$(1)/port_buffers.txt $(2) $(PNR) scripts/port_buffers.tcl

check-port-buffers: $(BUILD)/upf_slice/final.def $(BUILD)/upf_slice/final.spef
	@mkdir -p $(PORT_BUFFERS)
	@$(call port_buffers,,) > $(PORT_BUFFERS)/check.log 2>&1; \
		grep -E '^(PASS|FAIL|      )' $(PORT_BUFFERS)/check.log; \
		grep -q '^port_buffers: all passed' $(PORT_BUFFERS)/check.log

# a buffer moved by one site, and a missing floorplan, must fail
check-port-buffers-case: $(BUILD)/upf_slice/final.def $(BUILD)/upf_slice/final.spef
	@mkdir -p $(PORT_BUFFERS)/case
	$(call port_buffers,/case,EDIT=tests/cases/port_buffer_moved.tcl) > $(PORT_BUFFERS)/case/moved.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  1 of [0-9]* port buffers moved or not fixed between floorplan and final$$" $(PORT_BUFFERS)/case/moved.log
	grep -q "^      moved: hin_data\[0\] " $(PORT_BUFFERS)/case/moved.log
	$(call port_buffers,/case,START=missing) > $(PORT_BUFFERS)/case/missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  no layout .*/missing.def$$" $(PORT_BUFFERS)/case/missing.log
	@echo "port_buffers fails on tests/cases/port_buffer_moved.tcl and a missing floorplan as it must"

.PHONY: check-port-buffers check-port-buffers-case
