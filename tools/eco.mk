# ECO SYNTHESIS
# The patched RTL goes through the release's script, libraries and constraints. The script reads its
# include files from rtl/, which the patches leave as they are.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/sorella_llr.v

.PHONY: eco-synth equiv-eco
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC_DIR)/rtl.sum $(RTL_INCLUDES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk tools/eco.mk
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) \
		"$(SYNTH_LIB_FILES)" "$(ECO_RTL_FILES)" $(FUNC_SDC) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $(ECO_SYNTH_NETLIST); exit 1; }
	grep -E "FLOW-04[0-2]|SDC-002|PROOF-001" $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/cell_summary.txt

# ECO EQUIVALENCE
# The ECO's routed netlist against the patched RTL, set up as equiv-placed. The job template copies the
# stages of SYNTH_DIR, which here are those of the ECO's synthesis. Like equiv-placed, the target does
# not build the netlist that it checks.
ECO_NETLIST ?= $(ECO_FLOW_DIR)/final.v

equiv-eco: private SYNTH_DIR = $(ECO_SYNTH_DIR)
equiv-eco: $(ECO_SYNTH_NETLIST)
	@test -s $(ECO_NETLIST) || { echo "equiv-eco: no netlist $(ECO_NETLIST)"; exit 1; }
	$(call equiv_job,eco,s|@CONSTANTS@|$(PLACED_CONSTANTS)|)
	$(SYNTH) ref --top sorella_llr -I $(ECO_SRC_DIR)/rtl $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
		--remove-port scan_out --threads $(TOOL_THREADS) \
		-o $(EQUIV_DIR)/eco/in/reference.v $(ECO_RTL_FILES) > $(EQUIV_DIR)/eco/reference.log 2>&1
	tclsh tools/drop_outputs.tcl $(ECO_NETLIST) $(EQUIV_DIR)/eco/in/netlist.v scan_out
	$(call equiv_run,eco)
