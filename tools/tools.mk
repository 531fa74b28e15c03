TOOL_THREADS := 4

SYNTH_VT ?= LVT RVT
SYNTH := gatesyn tools/synth.tcl threads=$(TOOL_THREADS) $(addprefix vt=,$(SYNTH_VT))
SYNTH_REF := gatesyn ref --threads $(TOOL_THREADS)
SYNTH_VERSION = $(shell gatesyn --version)

PNR := laypnr -threads $(TOOL_THREADS) -no_splash -exit
PNR_OPTIONS := tools/layout_options.tcl
export FLOW_TOOL_OPTIONS := $(CURDIR)/$(PNR_OPTIONS)

SIM := poppy sim --threads $(TOOL_THREADS)

# a model built for a c++ testbench of its own, single-threaded, since the
# testbench runs its own threads
SIM_VERILATE := poppy verilate --cc --exe --build -O3 --threads 1 --build-jobs $(TOOL_THREADS) -CFLAGS -O2

# a model and its testbench built into one program in FOLDER
# $(call sim_program,FOLDER,TOP,PROGRAM,FILES)
sim_program = $(SIM_VERILATE) -Mdir $(1) --top-module $(2) -o $(3) $(4)

EQUIV := eqcheck
EQUIV_JOB := tclsh tools/eq_job.tcl threads=$(TOOL_THREADS)
EQUIV_VERSION = $(shell eqcheck --version)
EQUIV_BUDGET_S := 3600

# libraries that the reference and the equivalence check read
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis of one level: $(call synthesize,LEVEL)
define synthesize
	$(SYNTH) top=$(1) out=$(BUILD)/$(1) sdc=constraints/$(1).func.sdc \
		$(addprefix box=,$($(1)_BOXES)) $(addprefix view=,$($(1)_VIEWS)) $($(1)_RTL) > $(BUILD)/$(1)/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	$(SYNTH_REF) --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$($(1)_BOXES)) \
		--remove-port scan_out --ignore-assertions -o $(BUILD)/$(1)/ref.v \
		--findings $(BUILD)/$(1)/ref.findings $($(1)_RTL) > $(BUILD)/$(1)/ref.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/ref.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(BUILD)/$(1)/synth_results.txt
	grep -o 'FLOW-040\].*' $(BUILD)/$(1)/synth.log
endef

# equivalence of a netlist with the rtl: $(call prove,LEVEL,NETLIST)
# the checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs copied one level down
define prove
	$(EQUIV_JOB) top=$(1) netlist=$(2) ref=$(BUILD)/$(1)/ref.v stages=$(BUILD)/$(1)/stages \
		folder=$(BUILD)/$(1)/eq clock=clk hold=scan_en:0 strip=scan_out budget=$(EQUIV_BUDGET_S) \
		$(addprefix lib=,$(SYNTH_LIBS))
	cd $(realpath $(BUILD))/$(1)/eq && $(EQUIV) --config job.yaml > eq.log 2>&1; \
		status=$$?; tail -5 eq.log; exit $$status
endef
