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
