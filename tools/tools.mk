# TOOL COMMANDS
# Synthesis runs on 8 threads, set in its script. The others take TOOL_THREADS.
TOOL_THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
SIM = poppy sim
# The clock-tree stage takes its tree builder from this hook, which builds the port registers' pin
# latencies as skew.
export CTS_HOOK = tools/cts_hook.tcl
EQUIV = eqcheck

# LIBRARIES
# Synthesis maps to the slow corner in LVT and RVT only, which keeps SLVT off the netlist. The SRAM comes
# last because the first file sets the units.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS = RVT LVT
SYNTH_LIB_FILES = \
	$(foreach vt,$(SYNTH_VTS), \
		$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
		$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
		$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
		$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_NLDM)/fakeram_256x64.lib

# Layout may swap cells to SLVT, so the equivalence checks know all three.
EQUIV_VTS = RVT LVT SLVT
EQUIV_LIB_FILES = \
	$(foreach vt,$(EQUIV_VTS), \
		$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
		$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
		$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
		$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_NLDM)/fakeram_256x64.lib

# SOURCES
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES ?= $(wildcard rtl/*.vh)
FUNC_SDC ?= constraints/func.sdc

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/sorella_llr.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The script writes the netlist, the reference for equivalence, the stages that guide the checker
# and the reports. A failed run leaves no netlist behind.
$(SYNTH_NETLIST): $(RTL_FILES) $(RTL_INCLUDES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) \
		"$(SYNTH_LIB_FILES)" "$(RTL_FILES)" $(FUNC_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	grep -E "FLOW-04[0-2]|SDC-002|PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_summary.txt

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so each job runs in the
# real folder with copies of its inputs in in/. Only exit 0 passes.
EQUIV_DIR = build/eqcheck
EQUIV_BUDGET_S = 3600
PLACED_NETLIST ?=

define equiv_job
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)',)|; s|,\]|]|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|; s|@THREADS@|$(TOOL_THREADS)|" \
		-e "$(2)" tools/eqcheck.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
endef

define equiv_run
	cd $(EQUIV_DIR)/$(1) && cd "$$(pwd -P)" && { $(EQUIV) --config job.yaml > run.txt 2>&1; \
		status=$$?; tail -2 run.txt; echo "equivalence $(1): exit $$status"; exit $$status; }
endef

.PHONY: equiv-synth equiv-placed equiv-fault

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_job,synth,/@CONSTANTS@/d)
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/synth/in/
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	$(call equiv_run,synth)

# The placed netlist holds the stitched chains. scan_en and test_mode are held at 0, and scan_out,
# which the RTL ties to 0, is taken off both designs.
PLACED_CONSTANTS = {scan_en: 0, test_mode: 0}

equiv-placed: $(SYNTH_NETLIST)
	test -n "$(PLACED_NETLIST)" || { echo "PLACED_NETLIST is not set"; exit 1; }
	$(call equiv_job,placed,s|@CONSTANTS@|$(PLACED_CONSTANTS)|)
	$(SYNTH) ref --top sorella_llr -I rtl $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
		--remove-port scan_out --threads $(TOOL_THREADS) \
		-o $(EQUIV_DIR)/placed/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/placed/reference.log 2>&1
	tclsh tools/drop_outputs.tcl $(PLACED_NETLIST) $(EQUIV_DIR)/placed/in/netlist.v scan_out
	$(call equiv_run,placed)

# A copy of the synthesized netlist whose bar_release inverter is turned into a buffer must end as not
# equivalent (exit 1). The copy must differ, so a netlist without that inverter stops the target.
EQUIV_FAULT = tests/cases/equivalence_changed_gate.sed

equiv-fault: $(SYNTH_NETLIST)
	$(call equiv_job,fault,/@CONSTANTS@/d)
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/fault/in/
	sed -f $(EQUIV_FAULT) $(SYNTH_NETLIST) > $(EQUIV_DIR)/fault/in/netlist.v
	! cmp -s $(SYNTH_NETLIST) $(EQUIV_DIR)/fault/in/netlist.v
	( $(call equiv_run,fault) ); test $$? -eq 1

# TOOLS PRESENT
# CI stops at once with the names of any tool that the machine lacks.
.PHONY: tools-present
tools-present:
	@missing=""; for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
		command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
		if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi
