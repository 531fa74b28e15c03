# the bank's written refill product against the plain multiplication, at
# every rate and tick count
REFILL := $(BUILD)/refill
REFILL_RTL := $(PACKAGE) rtl/rule_bank/rb_rate_digits.sv rtl/rule_bank/rb_refill.sv
REFILL_BENCH := tests/refill/rb_refill_product.sv tests/refill/refill_pair.sv tests/refill/refill_check.cpp

# $(call refill_check,FOLDER,RTL)
define refill_check
	@rm -rf $(1)/model $(1)/status && mkdir -p $(1)
	@$(call sim_program,$(1)/model,refill_pair,refill_check,$(2) $(REFILL_BENCH)) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
	@$(1)/model/refill_check $(TOOL_THREADS) > $(1)/check.log 2>&1; echo $$? > $(1)/status
	@cat $(1)/check.log
endef

check-refill:
	$(call refill_check,$(REFILL),$(REFILL_RTL))
	@test "$$(cat $(REFILL)/status)" -eq 0

# row 3 of the written product shifted one place left must fail
REFILL_CASE := $(REFILL)/case

check-refill-case:
	@mkdir -p $(REFILL_CASE)
	sed -f tests/cases/refill_row_shifted.sed rtl/rule_bank/rb_refill.sv > $(REFILL_CASE)/rb_refill.sv
	test "$$(diff rtl/rule_bank/rb_refill.sv $(REFILL_CASE)/rb_refill.sv | grep -c '^>')" -eq 1
	$(call refill_check,$(REFILL_CASE),$(PACKAGE) rtl/rule_bank/rb_rate_digits.sv $(REFILL_CASE)/rb_refill.sv)
	test "$$(cat $(REFILL_CASE)/status)" -eq 1
	grep -q '^mismatch: rate [0-9]* ticks [0-9]* ticks_over [01]: written [0-9]*, product [0-9]*$$' $(REFILL_CASE)/check.log
	grep -q '^FAIL  refill: written product differs from the multiplication$$' $(REFILL_CASE)/check.log
	@echo "the refill check fails on tests/cases/refill_row_shifted.sed as it must"

.PHONY: check-refill check-refill-case
