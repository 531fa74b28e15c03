ABSTRACT_SOURCE ?= final
ABSTRACT_CORNERS := SS FF TT
FLOW_LIB := flow/lib/common.tcl flow/lib/liberty.tcl flow/lib/grid.tcl $(PNR_OPTIONS)

upf_slice_PARTITIONS := rule_bank hdr_pipe

# one layout step, with its wall time added to runtime.txt
# $(call layout_step,LEVEL,STEP[,SETTINGS,LOG])
define layout_step
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(3) $(PNR) flow/lib/step_$(2).tcl \
		> $(BUILD)/$(1)/$(or $(4),$(2)).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(or $(4),$(2)).log; exit 1; }; \
	echo "$(or $(4),$(2)) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtime.txt
endef

# timing of a stage in both modes, at SS and FF, one corner a session:
# $(call stage_timing,LEVEL,STAGE)
define stage_timing
$(call layout_step,$(1),timing,STAGE=$(2) MODE=func CORNER=SS,timing_$(2)_func_SS)
$(call layout_step,$(1),timing,STAGE=$(2) MODE=func CORNER=FF,timing_$(2)_func_FF)
$(call layout_step,$(1),timing,STAGE=$(2) MODE=shift CORNER=SS,timing_$(2)_shift_SS)
$(call layout_step,$(1),timing,STAGE=$(2) MODE=shift CORNER=FF,timing_$(2)_shift_FF)
endef

abstract_views = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
partition_gds = $(foreach part,$($(1)_PARTITIONS),$(BUILD)/$(part)/final.gds)

# a partition's views and clock latency at each corner, which the top times
# at every stage
partition_views = $(foreach part,$($(1)_PARTITIONS),$(call abstract_views,$(part)) \
	$(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(part)/$(part)_$(corner).latency))

# each stage keeps a stamp of its inputs' content, so a stage reruns only when
# the stage before it wrote a different layout or its own scripts changed
define layout_rules
$(1)_LAST_NETLIST := $(BUILD)/$(1)/final.v

$(BUILD)/$(1)/floorplan.stamp: FORCE $(call synth_netlist,$(1)) $$(foreach part,$$($(1)_PARTITIONS),$$(call abstract_views,$$(part)))
	$$(call content_stamp,$(call synth_netlist,$(1)) constraints/$(1).func.sdc $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/lib/step_floorplan.tcl $$(foreach part,$$($(1)_PARTITIONS),$$(call abstract_views,$$(part))),$$(PNR))

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.stamp
	$$(call layout_step,$(1),floorplan)

$(BUILD)/$(1)/scan_swap.stamp: FORCE $(BUILD)/$(1)/floorplan.def
	$$(call content_stamp,$(BUILD)/$(1)/floorplan.def flow/scan/swap.tcl flow/lib/step_scan_swap.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

$(BUILD)/$(1)/scan_swap.def: $(BUILD)/$(1)/scan_swap.stamp
	$$(call layout_step,$(1),scan_swap)

$(BUILD)/$(1)/global_place.stamp: FORCE $(BUILD)/$(1)/scan_swap.def
	$$(call content_stamp,$(BUILD)/$(1)/scan_swap.def constraints/$(1).func.sdc $$(call partition_views,$(1)) flow/lib/step_global_place.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

$(BUILD)/$(1)/global_place.def: $(BUILD)/$(1)/global_place.stamp
	$$(call layout_step,$(1),global_place)

$(BUILD)/$(1)/scan_stitch.stamp: FORCE $(BUILD)/$(1)/global_place.def
	$$(call content_stamp,$(BUILD)/$(1)/global_place.def flow/scan/stitch.tcl flow/lib/step_scan_stitch.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

$(BUILD)/$(1)/scan_stitch.def $(BUILD)/$(1)/scan_stitch.v &: $(BUILD)/$(1)/scan_stitch.stamp
	$$(call layout_step,$(1),scan_stitch)

# spare cells for metal-only fixes, fixed in place before legalization
$(BUILD)/$(1)/spares.stamp: FORCE $(BUILD)/$(1)/scan_stitch.def
	$$(call content_stamp,$(BUILD)/$(1)/scan_stitch.def flow/lib/step_spares.tcl flow/$(1)/spares.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

$(BUILD)/$(1)/spares.def: $(BUILD)/$(1)/spares.stamp
	$$(call layout_step,$(1),spares)

$(BUILD)/$(1)/placed.stamp: FORCE $(BUILD)/$(1)/spares.def
	$$(call content_stamp,$(BUILD)/$(1)/spares.def constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(call partition_views,$(1)) flow/lib/step_place.tcl flow/lib/step_timing.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

# placement, then its timing in both modes
$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v &: $(BUILD)/$(1)/placed.stamp
	$$(call layout_step,$(1),place)
	$$(call stage_timing,$(1),placed)

$(BUILD)/$(1)/clock.stamp: FORCE $(BUILD)/$(1)/placed.def
	$$(call content_stamp,constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(call partition_views,$(1)) $(BUILD)/$(1)/placed.def flow/lib/step_clock.tcl flow/scan/restitch.tcl flow/$(1)/clock.tcl flow/lib/step_timing.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

# clock tree and the repair after it
$(BUILD)/$(1)/clock.def: $(BUILD)/$(1)/clock.stamp
	$$(call layout_step,$(1),clock)
	$$(call stage_timing,$(1),clock)

$(BUILD)/$(1)/routed.stamp: FORCE $(BUILD)/$(1)/clock.def
	$$(call content_stamp,constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(call partition_views,$(1)) $(BUILD)/$(1)/clock.def flow/lib/step_route.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

# global and detailed route, with decap and fill, and extraction
$(BUILD)/$(1)/routed.def $(BUILD)/$(1)/routed.spef &: $(BUILD)/$(1)/routed.stamp
	$$(call layout_step,$(1),route)
	$$(call stage_timing,$(1),routed)

$(BUILD)/$(1)/final.stamp: FORCE $(BUILD)/$(1)/routed.def
	$$(call content_stamp,constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(call partition_views,$(1)) $(BUILD)/$(1)/routed.def $(BUILD)/$(1)/routed.spef flow/lib/step_eco.tcl flow/$(1)/eco.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

# the ECO repairs what the routed layout still misses, and copies it if nothing
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/final.stamp
	$$(call layout_step,$(1),eco)
	$$(call stage_timing,$(1),final)

$(BUILD)/$(1)/gds.stamp: FORCE $(BUILD)/$(1)/final.def $(call partition_gds,$(1))
	$$(call content_stamp,$(BUILD)/$(1)/final.def flow/lib/gds.py $(call partition_gds,$(1)),$$(PNR))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	@start=$$$$(date +%s); \
	klayout -zz -r flow/lib/gds.py -rd level=$(1) -rd build=$(BUILD) -rd partitions="$($(1)_PARTITIONS)" \
		> $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtime.txt

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/final.def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=final IMAGE=routed QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(BUILD)/$(1)/picture_routed.log 2>&1

$(BUILD)/$(1)/abstract.stamp: FORCE $(BUILD)/$(1)/$(ABSTRACT_SOURCE).def
	$$(call content_stamp,$(BUILD)/$(1)/$(ABSTRACT_SOURCE).def constraints/$(1).shift.sdc flow/lib/step_abstract.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(PNR))

# one session a corner, because a view written with several corners loaded
# takes the slow clock-to-output at every corner
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_SS.lib
$(BUILD)/$(1)/$(1)_%.latency: $(BUILD)/$(1)/$(1)_%.lib ;

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/abstract.stamp
	$$(call layout_step,$(1),abstract,CORNER=$$* SOURCE=$(ABSTRACT_SOURCE),abstract_$$*)

floorplan-$(1): $(BUILD)/$(1)/floorplan.def
place-$(1): $(BUILD)/$(1)/placed.def
clock-$(1): $(BUILD)/$(1)/clock.def
route-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/routed.png
gds-$(1): $(BUILD)/$(1)/final.gds
abstract-$(1): $(call abstract_views,$(1))
picture-$(1): $(BUILD)/$(1)/placed.def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=placed QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
gds-picture-$(1): $(BUILD)/$(1)/final.gds
	klayout -zz -r flow/lib/gds_picture.py -rd gds=$(BUILD)/$(1)/final.gds -rd out=$(BUILD)/$(1)/gds.png \
		-rd width=900 -rd height=740 -rd layers=30,40,50,60,70

# congestion maps from the global routes at placement and after the tree
congestion-map-$(1): $(BUILD)/$(1)/final.def
	python3 scripts/congestion_map.py $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/reports/place.guide \
		$(BUILD)/$(1)/reports/congestion.rpt $(BUILD)/$(1)/congestion_placed.png $(map_layers_$(1)) $(map_lefs_$(1))
	python3 scripts/congestion_map.py $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/reports/route.guide \
		$(BUILD)/$(1)/reports/congestion_route.rpt $(BUILD)/$(1)/congestion_routed.png $(map_layers_$(1)) $(map_lefs_$(1))
check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) scripts/check_floorplan.tcl

.PHONY: floorplan-$(1) place-$(1) clock-$(1) route-$(1) gds-$(1) abstract-$(1) picture-$(1) gds-picture-$(1) congestion-map-$(1) check-floorplan-$(1)
endef

map_layers_rule_bank := M2,M3,M4,M5,M6
map_layers_hdr_pipe := M2,M3,M4,M5,M6
map_layers_upf_slice := M2,M3,M4,M5,M6,M7
map_lefs_rule_bank = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
map_lefs_hdr_pipe = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
map_lefs_upf_slice = $(BUILD)/rule_bank/rule_bank.lef $(BUILD)/hdr_pipe/hdr_pipe.lef

$(foreach level,rule_bank hdr_pipe upf_slice,$(eval $(call layout_rules,$(level))))

# hand-off views, the flat netlist and the manifest
HANDOFF := $(BUILD)/handoff
copy_view = @mkdir -p $(@D); cp $< $@

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
	$$(copy_view)
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	$$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	$$(copy_view)

$(1)_HANDOFF := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef .lef $(foreach corner,$(ABSTRACT_CORNERS),_$(corner).lib _$(corner).func.sdc _$(corner).shift.sdc))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/upf_slice_flat.v: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v) scripts/flat_netlist.sh
	BUILD=$(BUILD) scripts/flat_netlist.sh

include flow/spares.mk

# rewritten on every call, because the commit and the tree's state can change
# while the views stay the same
$(HANDOFF)/MANIFEST: FORCE $(foreach level,$(LEVELS),$($(level)_HANDOFF)) $(HANDOFF)/upf_slice_flat.v $(SPARE_LISTS)
	scripts/handoff_manifest.sh $(HANDOFF)

# every level from a clean build to its hand-off views; flow/targets.mk ends
# it with the check of the hand-off constraints
handoff: $(HANDOFF)/MANIFEST

.PHONY: handoff

# CI flow on hdr_pipe, through the scan stitch
CI_LEVEL := hdr_pipe
ci_check = LEVEL=$(CI_LEVEL) BUILD_DIR=$(BUILD)/$(CI_LEVEL) $(1) $(PNR) flow/lib/step_check.tcl

ci-flow: $(BUILD)/$(CI_LEVEL)/scan_stitch.def
	$(call ci_check,MODE=func) > $(BUILD)/$(CI_LEVEL)/check_func.log 2>&1 \
		|| { grep -E '^(error|FAIL)' $(BUILD)/$(CI_LEVEL)/check_func.log; echo "ci-flow: $(CI_LEVEL) fails its checks in mode func" >&2; exit 1; }
	$(call ci_check,MODE=shift) > $(BUILD)/$(CI_LEVEL)/check_shift.log 2>&1 \
		|| { grep -E '^(error|FAIL)' $(BUILD)/$(CI_LEVEL)/check_shift.log; echo "ci-flow: $(CI_LEVEL) fails its checks in mode shift" >&2; exit 1; }
	@echo "ci-flow: $(CI_LEVEL) placed and stitched, constraints, macros and supplies pass"

ci-eq: $(BUILD)/$(CI_LEVEL)/scan_stitch.v $(BUILD)/$(CI_LEVEL)/ref.v
	$(call prove,$(CI_LEVEL),$(BUILD)/$(CI_LEVEL)/scan_stitch.v)

ci-floorplan: $(BUILD)/$(CI_LEVEL)/scan_stitch.def
	LEVEL=$(CI_LEVEL) BUILD_DIR=$(BUILD)/$(CI_LEVEL) STAGE=scan_stitch $(PNR) scripts/check_floorplan.tcl

# each bad input must fail the flow check with its own message
ci-flow-cases: $(BUILD)/$(CI_LEVEL)/scan_stitch.def
	$(call ci_check,MODE=func SDC=tests/cases/ci_missing_port.sdc) > $(BUILD)/$(CI_LEVEL)/case_sdc.log 2>&1; test $$? -eq 1
	grep -q "error: ci_missing_port.sdc: .*STA-0366. port 'hin_parity' not found" $(BUILD)/$(CI_LEVEL)/case_sdc.log
	$(call ci_check,MODE=func SDC=tests/cases/ci_unconstrained.sdc) > $(BUILD)/$(CI_LEVEL)/case_unconstrained.log 2>&1; test $$? -eq 1
	grep -q "error: Warning: There are .* unconstrained endpoints" $(BUILD)/$(CI_LEVEL)/case_unconstrained.log
	$(call ci_check,MODE=func EDIT=tests/cases/ci_macro_overlap.tcl) > $(BUILD)/$(CI_LEVEL)/case_macro.log 2>&1; test $$? -eq 1
	grep -q "FAIL  macro u_dly2.u_macro overlaps u_dly0.u_macro" $(BUILD)/$(CI_LEVEL)/case_macro.log
	grep -q "FAIL  check_placement" $(BUILD)/$(CI_LEVEL)/case_macro.log
	$(call ci_check,MODE=func EDIT=tests/cases/ci_open_supply.tcl) > $(BUILD)/$(CI_LEVEL)/case_supply.log 2>&1; test $$? -eq 1
	grep -q "FAIL  1 cell supply pins not on their net" $(BUILD)/$(CI_LEVEL)/case_supply.log
	@echo "ci-flow-cases: the flow check fails on each of the four bad inputs"

.PHONY: ci-flow ci-eq ci-floorplan ci-flow-cases

# the floorplan check must fail on a bank whose tag macro is turned back so
# that its pins face the key macro, and on a global route after the tree
# with a track over
check-floorplan-case: $(BUILD)/rule_bank/placed.def
	LEVEL=rule_bank BUILD_DIR=$(BUILD)/rule_bank EDIT=tests/cases/check_floorplan_turned_macro.tcl \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/rule_bank/check_case.log 2>&1; test $$? -eq 1
	grep -q "FAIL  u_t orientation R0, planned MY" $(BUILD)/rule_bank/check_case.log
	grep -q "FAIL  u_t.u_macro pins (left) face standard cells" $(BUILD)/rule_bank/check_case.log
	@echo "check_floorplan fails on tests/cases/check_floorplan_turned_macro.tcl as it must"
	LEVEL=rule_bank BUILD_DIR=$(BUILD)/rule_bank TREE_ROUTE_REPORT=tests/cases/tree_route_overflow.rpt \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/rule_bank/check_case_tree.log 2>&1; test $$? -eq 1
	grep -q "FAIL  global route overflow after the clock tree 1 tracks" $(BUILD)/rule_bank/check_case_tree.log
	@echo "check_floorplan fails on tests/cases/tree_route_overflow.rpt as it must"

.PHONY: check-floorplan-case
