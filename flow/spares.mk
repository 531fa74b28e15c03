# list of every spare cell of a level, those of its partitions in the
# level's own coordinates, for metal-only fixes after tape-out, each marked
# used or free from the final layout
SPARE_LEFS = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define spare_list_rules
$(HANDOFF)/$(1)/$(1)_spares.txt: $(BUILD)/$(1)/final.def $(foreach part,$($(1)_PARTITIONS),$(BUILD)/$(part)/final.def) scripts/spare_list.py
	@mkdir -p $$(@D)
	python3 scripts/spare_list.py --build $(BUILD) $(addprefix --partition ,$($(1)_PARTITIONS)) \
		$$(addprefix --lef ,$$(SPARE_LEFS)) $(1) $$@
endef

$(foreach level,$(LEVELS),$(eval $(call spare_list_rules,$(level))))

SPARE_LISTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level)_spares.txt)

# a level's GDS with every spare cell marked over the M3 and M4 wires, and
# the used ones ringed in a colour of their own
# $(call spare_picture_rules,LEVEL,HEIGHT,MARK_UM)
define spare_picture_rules
spares-picture-$(1): $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1)_spares.txt
	klayout -zz -r flow/lib/spares_picture.py -rd gds=$(BUILD)/$(1)/final.gds -rd spares=$(HANDOFF)/$(1)/$(1)_spares.txt \
		-rd out=$(BUILD)/$(1)/spares.png -rd width=900 -rd height=$(2) -rd layers=30,40 -rd size=$(3)

.PHONY: spares-picture-$(1)
endef

$(eval $(call spare_picture_rules,rule_bank,500,1.0))
$(eval $(call spare_picture_rules,hdr_pipe,500,1.0))
$(eval $(call spare_picture_rules,upf_slice,740,2.0))
