ifndef RELEASE_TREE
# release 1.2: the change of the specification as a patch to a copy of the
# design, and its ECO on release 1.1's routed hdr_pipe
ECO := $(BUILD)/eco
ECO_PATCH := eco/release_1.2.patch
ECO_SOURCE := $(ECO)/source
ECO_LEVELS := hdr_pipe upf_slice

# the copy is made again whenever the design, the testbench or the patch
# changes, and the patch must apply exactly
$(ECO)/source.stamp: FORCE
	$(call content_stamp,$(sort $(shell find rtl tb -type f)) $(ECO_PATCH),patch -p1 --fuzz=0)

$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@patch -d $(ECO_SOURCE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH) \
		> $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "eco: $(ECO_PATCH) does not apply" >&2; exit 1; }
	@cat $(ECO)/patch.log
	@touch $@

$(ECO)/designs/%.json: designs/%.json $(ECO_SOURCE)/applied scripts/eco_design.py
	python3 scripts/eco_design.py $< $(ECO_SOURCE) $@

eco-source: $(foreach level,$(ECO_LEVELS),$(ECO)/designs/$(level).json)

# a patch that no longer fits release 1.1's design must stop the copy
eco-source-case:
	@mkdir -p $(ECO)
	$(MAKE) ECO=$(ECO)/case ECO_PATCH=tests/cases/eco_patch_stale.patch eco-source > $(ECO)/source_case.log 2>&1; test $$? -ne 0
	grep -q "^eco: tests/cases/eco_patch_stale.patch does not apply$$" $(ECO)/source_case.log
	test ! -e $(ECO)/case/source/applied
	@echo "the patched copy is refused for tests/cases/eco_patch_stale.patch, as it must be"

.PHONY: eco-source eco-source-case

include tools/eco.mk

# the patched RTL, synthesized alone as the reference of the ECO
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(hdr_pipe_RTL))

$(ECO)/hdr_pipe/synth.stamp: FORCE $(ECO_SOURCE)/applied
	$(call content_stamp,$(ECO_RTL) constraints/hdr_pipe.func.sdc tools/synth.tcl tools/tools.mk tools/eco.mk,$(SYNTH_VERSION) $(SYNTH) $(PLATFORM_DIR))

$(ECO)/hdr_pipe/synth.v $(ECO)/hdr_pipe/ref.v &: $(ECO)/hdr_pipe/synth.stamp
	$(call synthesize_copy,hdr_pipe,$(ECO)/hdr_pipe,$(ECO_RTL))

eco-synth: $(ECO)/hdr_pipe/synth.v

# the ECO on release 1.1's routed hdr_pipe: spare gates rewired, the changed
# nets routed again, every cell in place
ECO_STAGE := flow/lib/step_metal_eco.tcl flow/lib/metal_eco.tcl flow/hdr_pipe/release_1.2.tcl

$(ECO)/hdr_pipe/final.stamp: FORCE $(BUILD)/hdr_pipe/final.def $(BUILD)/hdr_pipe/final.spef
	$(call content_stamp,$(BUILD)/hdr_pipe/final.def $(BUILD)/hdr_pipe/final.spef constraints/hdr_pipe.func.sdc constraints/hdr_pipe.shift.sdc $(ECO_STAGE) $(FLOW_LIB) flow/hdr_pipe/setup.tcl,$(PNR))

eco_step = LEVEL=hdr_pipe BUILD_DIR=$(ECO)/hdr_pipe $(1) $(PNR) flow/lib/step_$(2).tcl > $(ECO)/hdr_pipe/$(3).log 2>&1 \
	|| { tail -20 $(ECO)/hdr_pipe/$(3).log; exit 1; }

$(ECO)/hdr_pipe/final.def $(ECO)/hdr_pipe/final.spef $(ECO)/hdr_pipe/final.v &: $(ECO)/hdr_pipe/final.stamp
	@mkdir -p $(ECO)/hdr_pipe
	@$(call eco_step,START_DIR=$(BUILD)/hdr_pipe CHANGE=flow/hdr_pipe/release_1.2.tcl,metal_eco,eco)
	@cat $(ECO)/hdr_pipe/reports/metal_eco_timing.rpt
	@for run in func_SS func_FF shift_SS shift_FF; do \
		$(call eco_step,STAGE=final MODE=$${run%_*} CORNER=$${run#*_},timing,timing_final_$$run); \
	done

# the ECO's netlist against the patched RTL, and a copy with one ECO wire on
# the wrong net, which must differ
$(ECO)/hdr_pipe/eq.stamp: FORCE $(ECO)/hdr_pipe/final.v $(ECO)/hdr_pipe/ref.v
	$(call content_stamp,$(ECO)/hdr_pipe/final.v $(ECO)/hdr_pipe/ref.v tools/eq_job.tcl tools/tools.mk tools/eco.mk,$(EQUIV_VERSION) $(EQUIV_JOB))

$(ECO)/hdr_pipe/eq/pass: $(ECO)/hdr_pipe/eq.stamp
	@rm -f $@
	$(call prove_copy,hdr_pipe,$(ECO)/hdr_pipe/final.v,$(ECO)/hdr_pipe,$(ECO)/hdr_pipe/eq)
	@touch $@

eco-eq: $(ECO)/hdr_pipe/eq/pass

eco-eq-case: $(ECO)/hdr_pipe/final.v $(ECO)/hdr_pipe/ref.v
	python3 scripts/netlist_edit.py tests/cases/eco_miswired.txt $(ECO)/hdr_pipe/final.v $(ECO)/hdr_pipe/miswired.v
	$(call disprove_copy,hdr_pipe,$(ECO)/hdr_pipe/miswired.v,$(ECO)/hdr_pipe,$(ECO)/hdr_pipe/eq_case)
	@echo "the equivalence check finds tests/cases/eco_miswired.txt unlike the patched RTL, as it must"

# the ECO's GDS and its views, one corner a session
$(ECO)/hdr_pipe/final.gds: $(ECO)/hdr_pipe/final.def flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd level=hdr_pipe -rd build=$(ECO) -rd partitions="" > $(ECO)/hdr_pipe/gds.log 2>&1 \
		|| { tail -20 $(ECO)/hdr_pipe/gds.log; exit 1; }

$(ECO)/hdr_pipe/hdr_pipe.lef: $(ECO)/hdr_pipe/hdr_pipe_SS.lib

$(ECO)/hdr_pipe/hdr_pipe_%.lib: $(ECO)/hdr_pipe/final.def $(ECO)/hdr_pipe/final.spef flow/lib/step_abstract.tcl
	@$(call eco_step,CORNER=$* SOURCE=final,abstract,abstract_$*)

.PHONY: eco-synth eco-eq eco-eq-case

# release 1.2 in a build tree of its own: rule_bank is release 1.1's, the
# top keeps release 1.1's layout and takes the new hdr_pipe into its GDS
RELEASE_VIEWS_rule_bank :=
RELEASE_VIEWS_hdr_pipe := spares.def scan_swap.odb scan_stitch.log
RELEASE_VIEWS_upf_slice := final.def final.odb final.v final.spef spares.def scan_stitch.log upf_slice.lef \
	$(foreach corner,$(ABSTRACT_CORNERS),upf_slice_$(corner).lib upf_slice_$(corner).latency)

$(ECO)/rule_bank:
	@mkdir -p $(ECO)
	ln -sfn ../rule_bank $@

$(addprefix $(ECO)/hdr_pipe/,$(RELEASE_VIEWS_hdr_pipe)): $(ECO)/hdr_pipe/%: $(BUILD)/hdr_pipe/%
	@mkdir -p $(@D)
	ln -f $< $@

# copies, not links, since sign-off's frozen check refuses a start that is
# the final layout itself
$(addprefix $(ECO)/upf_slice/,$(RELEASE_VIEWS_upf_slice)): $(ECO)/upf_slice/%: $(BUILD)/upf_slice/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO)/upf_slice/final.gds: $(ECO)/upf_slice/final.def $(BUILD)/rule_bank/final.gds $(BUILD)/rule_bank/rule_bank.lef \
		$(ECO)/hdr_pipe/final.gds $(ECO)/hdr_pipe/hdr_pipe.lef flow/lib/gds.py | $(ECO)/rule_bank
	klayout -zz -r flow/lib/gds.py -rd level=upf_slice -rd build=$(ECO) -rd partitions="rule_bank hdr_pipe" \
		> $(ECO)/upf_slice/gds.log 2>&1 || { tail -20 $(ECO)/upf_slice/gds.log; exit 1; }

RELEASE_TREE_FILES := $(ECO)/rule_bank $(call abstract_views,rule_bank) $(BUILD)/rule_bank/final.gds \
	$(addprefix $(ECO)/hdr_pipe/,final.def final.spef final.v final.gds $(RELEASE_VIEWS_hdr_pipe)) \
	$(ECO)/hdr_pipe/hdr_pipe.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO)/hdr_pipe/hdr_pipe_$(corner).lib) \
	$(addprefix $(ECO)/upf_slice/,$(RELEASE_VIEWS_upf_slice) final.gds)

eco-tree: $(RELEASE_TREE_FILES)

.PHONY: eco-tree

include flow/eco_mutants.mk

# the hand-off and the project's checks of the released design run in its
# tree: make handoff, or release-TARGET for any other
handoff: release-handoff

release-%: eco-tree
	$(MAKE) BUILD=$(ECO) RELEASE_TREE=1 $*

.PHONY: handoff
endif
