# power of a level at a layout stage and corner, from the workload run on that
# stage's own netlist inside the slice's testbench. Sign-off measures power
# only at TT on the final layout, so these figures are estimates.
POWER := $(BUILD)/power
POWER_STAGES := placed final
POWER_CORNERS := SS TT FF
POWER_BENCH := upf_tb
STAGE ?= final
CORNER ?= TT

power_scope_rule_bank := upf_tb.dut.u_bank0
power_scope_hdr_pipe := upf_tb.dut.u_hdr_pipe
power_scope_upf_slice := upf_tb.dut

POWER_SOURCES := designs/upf_slice.json $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v) scripts/power_sources.py scripts/netlist_cells.py

define power_activity_rule
$(POWER)/$(1)/$(2)/activity.saif: $(BUILD)/$(1)/$(2).v $(POWER_SOURCES)
	@mkdir -p $$(@D)
	python3 scripts/power_sources.py --out $$(@D) $(1) $(BUILD)/$(1)/$(2).v
	$$(call record_activity,$$(@D)/sources.f,$(POWER_BENCH),$(power_scope_$(1)),$$@.new,$$(@D)/sim.log)
	@grep -q '^BENCH PASS' $$(@D)/sim.log && ! grep -q 'BENCH FAIL' $$(@D)/sim.log \
		|| { tail -20 $$(@D)/sim.log; echo "the workload did not pass on $(BUILD)/$(1)/$(2).v" >&2; exit 1; }
	@mv $$@.new $$@
endef

# the session reads the SAIF with the instance path in the router's notation
define power_estimate_rule
$(POWER)/$(1)/$(2)/$(3)/power.txt: $(POWER)/$(1)/$(2)/activity.saif $(BUILD)/$(1)/$(2).def scripts/power_estimate.tcl $(FLOW_LIB) flow/$(1)/setup.tcl signoff/$(1)$(SIGNOFF_GRADE).limits.toml
	@mkdir -p $$(@D)
	@rm -f $$@
	@LEVEL=$(1) STAGE=$(2) CORNER=$(3) BUILD_DIR=$(BUILD)/$(1) SAIF=$$< SCOPE=$(subst .,/,$(power_scope_$(1))) \
		LIMITS=signoff/$(1)$(SIGNOFF_GRADE).limits.toml OUT_DIR=$$(@D) $(PNR) scripts/power_estimate.tcl > $$(@D)/power.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $$(@D)/power.log || tail -20 $$(@D)/power.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach stage,$(POWER_STAGES),\
	$(eval $(call power_activity_rule,$(level),$(stage)))\
	$(foreach corner,$(POWER_CORNERS),$(eval $(call power_estimate_rule,$(level),$(stage),$(corner))))))

$(addprefix power-estimate-,$(LEVELS)): power-estimate-%: $(POWER)/%/$(STAGE)/$(CORNER)/power.txt
	@grep -E '^(power_estimate|      (power_estimate|note))' $(POWER)/$*/$(STAGE)/$(CORNER)/power.log

# the slice at every corner, as four banks, the header pipeline and the top
POWER_TABLE := $(POWER)/corners.rst

power-corners: $(foreach level,$(LEVELS),$(foreach corner,$(POWER_CORNERS),$(POWER)/$(level)/final/$(corner)/power.txt))
	tclsh scripts/power_table.tcl $(POWER) final "$(POWER_CORNERS)" $(BUILD)/signoff "$(SIGNOFF_GRADE)" > $(POWER_TABLE).new
	@mv $(POWER_TABLE).new $(POWER_TABLE)
	@cat $(POWER_TABLE)

.PHONY: $(addprefix power-estimate-,$(LEVELS)) power-corners

# each bank instance from its own activity, because a bank's memories are
# clocked only with its own accesses and the four banks see different traffic
BANK_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3
POWER_BANKS := $(POWER)/banks.txt

define power_bank_rule
$(POWER)/rule_bank/final/$(1)/activity.saif: $(BUILD)/rule_bank/final.v $(POWER_SOURCES)
	@mkdir -p $$(@D)
	python3 scripts/power_sources.py --out $$(@D) rule_bank $(BUILD)/rule_bank/final.v
	$$(call record_activity,$$(@D)/sources.f,$(POWER_BENCH),upf_tb.dut.$(1),$$@.new,$$(@D)/sim.log)
	@grep -q '^BENCH PASS' $$(@D)/sim.log && ! grep -q 'BENCH FAIL' $$(@D)/sim.log \
		|| { tail -20 $$(@D)/sim.log; echo "the workload did not pass on $(BUILD)/rule_bank/final.v" >&2; exit 1; }
	@mv $$@.new $$@

$(POWER)/rule_bank/final/$(1)/TT/power.txt: $(POWER)/rule_bank/final/$(1)/activity.saif $(BUILD)/rule_bank/final.def scripts/power_estimate.tcl $(FLOW_LIB) flow/rule_bank/setup.tcl signoff/rule_bank$(SIGNOFF_GRADE).limits.toml
	@mkdir -p $$(@D)
	@rm -f $$@
	@LEVEL=rule_bank STAGE=final CORNER=TT BUILD_DIR=$(BUILD)/rule_bank SAIF=$$< SCOPE=upf_tb/dut/$(1) \
		LIMITS=signoff/rule_bank$(SIGNOFF_GRADE).limits.toml OUT_DIR=$$(@D) $(PNR) scripts/power_estimate.tcl > $$(@D)/power.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $$(@D)/power.log || tail -20 $$(@D)/power.log; exit 1; }
endef

$(foreach bank,$(BANK_INSTANCES),$(eval $(call power_bank_rule,$(bank))))

power-banks: $(foreach bank,$(BANK_INSTANCES),$(POWER)/rule_bank/final/$(bank)/TT/power.txt)
	tclsh scripts/power_banks.tcl $(POWER)/rule_bank/final "$(BANK_INSTANCES)" > $(POWER_BANKS).new
	@mv $(POWER_BANKS).new $(POWER_BANKS)
	@cat $(POWER_BANKS)

.PHONY: power-banks
