# cell area of a level by unit and kind at synthesis, placement and the final
# layout, from the build in AREA_BUILD (which may be another build's). The
# table goes to the level's own folder in this build.
AREA_BUILD ?= $(BUILD)
AREA_LEVEL ?= rule_bank
area_breakdown = python3 scripts/area_breakdown.py $(1) --build $(2) --platform $(PLATFORM_DIR) --out $(3)

area-breakdown:
	@mkdir -p $(BUILD)/$(AREA_LEVEL)
	$(call area_breakdown,$(AREA_LEVEL),$(AREA_BUILD),$(BUILD)/$(AREA_LEVEL)/area_breakdown.txt)

# tracks, straps and wires along the top's spine, from its final layout
spine-tracks:
	@mkdir -p $(BUILD)/upf_slice
	python3 scripts/spine_tracks.py $(AREA_BUILD)/upf_slice/final.def --platform $(PLATFORM_DIR) \
		--partition-lef $(AREA_BUILD)/rule_bank/rule_bank.lef --out $(BUILD)/upf_slice/spine_tracks.txt

# a final layout with a master that no LEF defines, one with a component
# line that does not parse, and a stage without its DEF must fail
AREA_CASES := $(BUILD)/area_case

area-breakdown-case:
	@rm -rf $(AREA_CASES) && mkdir -p $(AREA_CASES)/master/rule_bank $(AREA_CASES)/unparsed/rule_bank $(AREA_CASES)/missing/rule_bank
	@for item in synth.v floorplan.def placed.def; do \
		ln -s $(abspath $(AREA_BUILD))/rule_bank/$$item $(AREA_CASES)/master/rule_bank/$$item; \
		ln -s $(abspath $(AREA_BUILD))/rule_bank/$$item $(AREA_CASES)/unparsed/rule_bank/$$item; done
	@ln -s $(abspath $(AREA_BUILD))/rule_bank/synth.v $(AREA_CASES)/missing/rule_bank/synth.v
	@ln -s $(abspath $(AREA_BUILD))/rule_bank/floorplan.def $(AREA_CASES)/missing/rule_bank/floorplan.def
	@ln -s $(abspath $(AREA_BUILD))/rule_bank/final.def $(AREA_CASES)/missing/rule_bank/final.def
	sed -f tests/cases/area_unknown_master.sed $(AREA_BUILD)/rule_bank/final.def > $(AREA_CASES)/master/rule_bank/final.def
	sed -f tests/cases/area_unparsed_component.sed $(AREA_BUILD)/rule_bank/final.def > $(AREA_CASES)/unparsed/rule_bank/final.def
	$(call area_breakdown,rule_bank,$(AREA_CASES)/master,$(AREA_CASES)/master.txt) > $(AREA_CASES)/master.log 2>&1; test $$? -eq 1
	grep -q "final.def: no LEF macro NAND2x9_ASAP7_75t_R for _[0-9]*_$$" $(AREA_CASES)/master.log
	$(call area_breakdown,rule_bank,$(AREA_CASES)/unparsed,$(AREA_CASES)/unparsed.txt) > $(AREA_CASES)/unparsed.log 2>&1; test $$? -eq 1
	grep -q "final.def: unparsed component: - u_update.stray_line_without_master$$" $(AREA_CASES)/unparsed.log
	$(call area_breakdown,rule_bank,$(AREA_CASES)/missing,$(AREA_CASES)/missing.txt) > $(AREA_CASES)/missing.log 2>&1; test $$? -eq 1
	grep -q "missing input $(AREA_CASES)/missing/rule_bank/placed.def$$" $(AREA_CASES)/missing.log
	@echo "area_breakdown fails on an unknown master, an unparsed component and a missing DEF, as it must"

# clock tree of a level by depth from its port clk, with the sinks behind
# each clock gate, from a layout in CLOCK_BUILD (which may be another build's)
CLOCK_LEVEL ?= rule_bank
CLOCK_BUILD ?= $(BUILD)
CLOCK_STAGE ?= final
clock_tree = python3 scripts/clock_tree.py $(1) --build $(2) --stage $(3) --platform $(PLATFORM_DIR) --out $(4)

clock-tree:
	@mkdir -p $(BUILD)/$(CLOCK_LEVEL)
	$(call clock_tree,$(CLOCK_LEVEL),$(CLOCK_BUILD),$(CLOCK_STAGE),$(BUILD)/$(CLOCK_LEVEL)/clock_tree.txt)

# the bank's final layout with a clock buffer of unknown master, one entered
# on a pin that its master lacks, one that feeds its own input, a clock net
# with two drivers, no net clk, and no DEF at all must fail
CLOCK_CASES := $(BUILD)/clock_case
CLOCK_FIXTURES := master pin loop drivers port

clock-tree-case:
	@rm -rf $(CLOCK_CASES) && mkdir -p $(CLOCK_CASES)/missing/rule_bank
	@for item in $(CLOCK_FIXTURES); do mkdir -p $(CLOCK_CASES)/$$item/rule_bank; \
		sed -f tests/cases/clock_$$item.sed $(CLOCK_BUILD)/rule_bank/final.def > $(CLOCK_CASES)/$$item/rule_bank/final.def; done
	@for item in $(CLOCK_FIXTURES) missing; do \
		$(call clock_tree,rule_bank,$(CLOCK_CASES)/$$item,final,$(CLOCK_CASES)/$$item.txt) > $(CLOCK_CASES)/$$item.log 2>&1; \
		status=$$?; echo "$$item: exit $$status, $$(cat $(CLOCK_CASES)/$$item.log)"; test $$status -eq 1 || exit 1; done
	grep -q "clock net clk reaches clkbuf_0_clk, whose master BUFx9_ASAP7_75t_R no LEF defines$$" $(CLOCK_CASES)/master.log
	grep -q "clock net clk reaches pin CLK of clkbuf_0_clk, which its master BUF[^ ]* does not have$$" $(CLOCK_CASES)/pin.log
	grep -q "clock pins lie off the tree of clk, .*behind a clock loop: clkbuf_0_clk drives clknet_0_clk, which feeds clkbuf_0_clk$$" $(CLOCK_CASES)/loop.log
	grep -q "clock net clknet_leaf_1_clk has 2 drivers: clkbuf_leaf_1_clk/Y, clkbuf_leaf_0_clk/Y$$" $(CLOCK_CASES)/drivers.log
	grep -q "final.def: no net clk$$" $(CLOCK_CASES)/port.log
	grep -q "missing input $(CLOCK_CASES)/missing/rule_bank/final.def$$" $(CLOCK_CASES)/missing.log
	@echo "clock_tree fails on an unknown master or pin, a clock loop, two drivers, no clk net and a missing DEF, as it must"

.PHONY: area-breakdown spine-tracks area-breakdown-case clock-tree clock-tree-case
