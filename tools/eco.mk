# synthesis of a patched copy of a level, which has no partitions:
# $(call synthesize_copy,LEVEL,FOLDER,RTL)
define synthesize_copy
	$(SYNTH) top=$(1) out=$(2) sdc=constraints/$(1).func.sdc $(3) > $(2)/synth.log 2>&1 \
		|| { tail -20 $(2)/synth.log; exit 1; }
	$(SYNTH_REF) --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --ignore-assertions \
		-o $(2)/ref.v --findings $(2)/ref.findings $(3) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(2)/synth_results.txt
endef

# equivalence of a netlist with a reference: $(call prove_copy,LEVEL,NETLIST,REFERENCE_FOLDER,FOLDER)
# the checker runs in the real folder, as for the released levels
define prove_copy
	@mkdir -p $(4)
	$(EQUIV_JOB) top=$(1) netlist=$(2) ref=$(3)/ref.v stages=$(3)/stages \
		folder=$(4) clock=clk hold=scan_en:0 strip=scan_out budget=$(EQUIV_BUDGET_S) \
		$(addprefix lib=,$(SYNTH_LIBS))
	cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > eq.log 2>&1; \
		status=$$?; tail -5 eq.log; exit $$status
endef

# a netlist that must differ from the reference: $(call disprove_copy,LEVEL,NETLIST,REFERENCE_FOLDER,FOLDER)
# only the checker's answer that they differ passes, never an undecided one
define disprove_copy
	@mkdir -p $(4)
	$(EQUIV_JOB) top=$(1) netlist=$(2) ref=$(3)/ref.v stages=$(3)/stages \
		folder=$(4) clock=clk hold=scan_en:0 strip=scan_out budget=$(EQUIV_BUDGET_S) \
		$(addprefix lib=,$(SYNTH_LIBS))
	cd $$(realpath $(4)) && { $(EQUIV) --config job.yaml > eq.log 2>&1; status=$$?; tail -3 eq.log; \
		test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" eq.log; }
endef
