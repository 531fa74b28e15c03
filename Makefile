BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

LEVELS := rule_bank hdr_pipe upf_slice

# rtl of each level, packages first
PACKAGE := rtl/common/upf_pkg.sv
HDR_PACKAGE := rtl/hdr_pipe/hp_pkg.sv

rule_bank_RTL := $(PACKAGE) \
	$(sort $(wildcard rtl/rule_bank/*.sv)) \
	rtl/common/upf_sram_256x128.sv \
	rtl/common/upf_clock_gate.sv

hdr_pipe_RTL := $(PACKAGE) $(HDR_PACKAGE) \
	$(filter-out $(HDR_PACKAGE),$(sort $(wildcard rtl/hdr_pipe/*.sv))) \
	rtl/common/upf_sram_64x256.sv \
	rtl/common/upf_clock_gate.sv

# the top is built with its partitions as black boxes, so it reads only their
# own top modules
upf_slice_RTL := $(PACKAGE) $(HDR_PACKAGE) \
	$(sort $(wildcard rtl/top/*.sv)) \
	rtl/common/upf_reset_sync.sv \
	rtl/common/upf_clock_gate.sv \
	rtl/hdr_pipe/hdr_pipe.sv \
	rtl/rule_bank/rule_bank.sv
upf_slice_BOXES := hdr_pipe rule_bank

# synthesis of the top times the partitions' pins by their slow-corner
# timing views, so it waits for their layouts
upf_slice_VIEWS = $(foreach box,$(upf_slice_BOXES),$(BUILD)/$(box)/$(box)_SS.lib)

# stamp of the settings and a sha256 of every input, rewritten only when that
# text changes, so that stages rerun on content and not on dates
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth_netlist = $(BUILD)/$(1)/synth.v

-include flow/flow.mk
include flow/targets.mk
include flow/checks.mk
include flow/refill.mk
include tools/activity.mk
include flow/power.mk
include flow/ir_split.mk
include flow/area.mk
include flow/scan_paths.mk
include flow/clocks.mk

define level_rules
$(1)_SYNTH_INPUTS = $$($(1)_RTL) $$($(1)_VIEWS) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk
$(1)_LAST_NETLIST ?= $$(call synth_netlist,$(1))

$(BUILD)/$(1)/synth.stamp: FORCE $$($(1)_VIEWS)
	$$(call content_stamp,$$($(1)_SYNTH_INPUTS),$$(SYNTH_VERSION) $$(SYNTH) $$(PLATFORM_DIR) $$($(1)_BOXES))

$(BUILD)/$(1)/synth.v $(BUILD)/$(1)/ref.v &: $(BUILD)/$(1)/synth.stamp
	$$(call synthesize,$(1))

$(BUILD)/$(1)/eq.stamp: FORCE $$($(1)_LAST_NETLIST) $(BUILD)/$(1)/ref.v
	$$(call content_stamp,$$($(1)_LAST_NETLIST) $(BUILD)/$(1)/ref.v tools/eq_job.tcl tools/tools.mk,$$(EQUIV_VERSION) $$(EQUIV_JOB))

$(BUILD)/$(1)/eq/pass: $(BUILD)/$(1)/eq.stamp
	@rm -f $$@
	$$(call prove,$(1),$$($(1)_LAST_NETLIST))
	@touch $$@

synth-$(1): $(BUILD)/$(1)/synth.v
eq-$(1): $(BUILD)/$(1)/eq/pass
floorplan-$(1): synth-$(1)
place-$(1): floorplan-$(1)

.PHONY: synth-$(1) eq-$(1) floorplan-$(1) place-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the layout stages come from flow/flow.mk
ifeq ($(wildcard flow/flow.mk),)
floorplan-% place-%:
	@echo "flow/flow.mk is missing, so $@ has no recipe" >&2; exit 1
endif

synth: $(addprefix synth-,$(LEVELS))
eq: $(addprefix eq-,$(LEVELS))

FORCE:

.PHONY: synth eq FORCE

# every CI step, with a summary line at the end
ci:
	scripts/ci.sh

.PHONY: ci

# every level from a clean build to GDS, sign-off at each level and the
# project's own checks
signoff:
	scripts/signoff.sh

.PHONY: signoff

# the slice's flat netlist, for the hand-off
flat-netlist: $(HANDOFF)/upf_slice_flat.v

.PHONY: flat-netlist
