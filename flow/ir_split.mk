# the bank's static drop at the default activity split by layer at the worst
# pin of each rail, beside each column's cell current at the default activity
# and at the workload
IR_SPLIT := $(BUILD)/rule_bank/ir_split
IR_SPLIT_LIMITS := signoff/rule_bank$(SIGNOFF_GRADE).limits.toml
IR_SPLIT_SAIF := $(POWER)/rule_bank/final/activity.saif
IR_SPLIT_SUPPLY := 0.7
IR_SPLIT_SHARE = $(shell sed -n 's/^ir_drop_pct *= *//p' $(IR_SPLIT_LIMITS))
ir_split = python3 scripts/ir_split.py $(1) --supply $(IR_SPLIT_SUPPLY) --estimate-log $(IR_SPLIT)/ir.log

# The estimate may fail at its limit here, since the split is a report, but
# it must reach its end with both decks written.
$(IR_SPLIT)/VDD.sp $(IR_SPLIT)/VSS.sp &: $(BUILD)/rule_bank/final.def $(BUILD)/rule_bank/final.spef \
		scripts/ir_default_activity.tcl scripts/ir_deck.tcl $(FLOW_LIB) flow/rule_bank/setup.tcl $(IR_SPLIT_LIMITS)
	@mkdir -p $(IR_SPLIT)
	@LEVEL=rule_bank BUILD_DIR=$(BUILD)/rule_bank OUT_DIR=$(IR_SPLIT) LIMITS=$(IR_SPLIT_LIMITS) EDIT=scripts/ir_deck.tcl \
		$(PNR) scripts/ir_default_activity.tcl > $(IR_SPLIT)/ir.log 2>&1; \
		grep -E '^(PASS|FAIL|ir_deck)' $(IR_SPLIT)/ir.log; \
		test -s $(IR_SPLIT)/VDD.sp && test -s $(IR_SPLIT)/VSS.sp && grep -q '^ir_default_activity rule_bank: ' $(IR_SPLIT)/ir.log \
		|| { tail -20 $(IR_SPLIT)/ir.log; rm -f $(IR_SPLIT)/VDD.sp $(IR_SPLIT)/VSS.sp; echo "the drop estimate wrote no decks" >&2; exit 1; }

$(IR_SPLIT)/%_split.txt: $(IR_SPLIT)/%.sp scripts/ir_split.py
	@$(call ir_split,$<) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(IR_SPLIT)/columns.txt: $(BUILD)/rule_bank/final.def $(BUILD)/rule_bank/final.spef $(IR_SPLIT_SAIF) \
		scripts/ir_columns.tcl $(FLOW_LIB) flow/rule_bank/setup.tcl
	@mkdir -p $(@D)
	@LEVEL=rule_bank BUILD_DIR=$(BUILD)/rule_bank SAIF=$(IR_SPLIT_SAIF) SCOPE=$(subst .,/,$(power_scope_rule_bank)) \
		$(PNR) scripts/ir_columns.tcl > $(IR_SPLIT)/columns.log 2>&1; \
		grep -q '^ir_columns rule_bank final TT: cells ' $(IR_SPLIT)/columns.log \
		|| { grep -E '^(FAIL|Error)' $(IR_SPLIT)/columns.log || tail -20 $(IR_SPLIT)/columns.log; exit 1; }
	@grep -E '^(      )?(ir_columns |column um|[0-9.]+ to |outside columns)' $(IR_SPLIT)/columns.log > $@

# the map's size is the die's, from the layout
$(IR_SPLIT)/%.png: $(IR_SPLIT)/%.sp scripts/ir_map.py
	@size=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print "--width", $$7 / unit, "--height", $$8 / unit}' \
		$(BUILD)/rule_bank/final.def); \
		python3 scripts/ir_map.py --voltages $(IR_SPLIT) --net $* --supply $(IR_SPLIT_SUPPLY) --share-pct $(IR_SPLIT_SHARE) \
		$$size --out $@ > $(IR_SPLIT)/$*_map.txt || { cat $(IR_SPLIT)/$*_map.txt; rm -f $@; exit 1; }

$(IR_SPLIT)/split.txt: $(IR_SPLIT)/VDD_split.txt $(IR_SPLIT)/VSS_split.txt $(IR_SPLIT)/columns.txt $(IR_SPLIT)/VDD.png $(IR_SPLIT)/VSS.png
	@{ grep -E '^(PASS|FAIL)' $(IR_SPLIT)/ir.log; \
		for part in VDD_split.txt VSS_split.txt columns.txt VDD_map.txt VSS_map.txt; do echo; cat $(IR_SPLIT)/$$part; done; } > $@

ir-split: $(IR_SPLIT)/split.txt
	@cat $<

# a missing deck, and a deck cut off 10 characters into its middle line, on
# which ngspice fails, must fail
ir-split-case: $(IR_SPLIT)/VDD.sp
	@rm -rf $(IR_SPLIT)/case && mkdir -p $(IR_SPLIT)/case
	$(call ir_split,$(IR_SPLIT)/case/missing.sp) > $(IR_SPLIT)/case/missing.log 2>&1; test $$? -eq 1
	grep -q "^ir_split: no deck at $(IR_SPLIT)/case/missing.sp$$" $(IR_SPLIT)/case/missing.log
	lines=$$(( $$(wc -l < $(IR_SPLIT)/VDD.sp) / 2 )); \
		head -c $$(( $$(head -n $$lines $(IR_SPLIT)/VDD.sp | wc -c) + 10 )) $(IR_SPLIT)/VDD.sp > $(IR_SPLIT)/case/cut_short.sp
	$(call ir_split,$(IR_SPLIT)/case/cut_short.sp) > $(IR_SPLIT)/case/cut_short.log 2>&1; test $$? -eq 1
	grep -q "^ir_split: ngspice failed on $(IR_SPLIT)/case/cut_short.sp: " $(IR_SPLIT)/case/cut_short.log
	@echo "ir_split fails on a missing deck and on a deck cut short, as it must"

.PHONY: ir-split ir-split-case
