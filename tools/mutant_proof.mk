# SURVIVING MUTANT
# Sign-off's mutants check leaves one mutant alive: store_accept stuck at 1 in the receive store's head
# update. mutant-proof proves that mutant equivalent to the store's RTL at the store's own ports, for
# every input sequence that starts with one clock of reset: the RTL's reference netlist is the golden,
# the mutant's synthesized netlist the candidate, registers free. mutant-proof-bad runs the same proof
# on a mutant of the same line that the fabric port shows, and must end as not equivalent (exit 1).
# Only exit 0 passes the proof; no answer (exit 2) or a refused job fails it.
MUTANT_DIR = build/mutant_proof
MUTANT_RTL = rtl/llr_rx_store.v rtl/llr_clock_gate.v

.PHONY: mutant-proof mutant-proof-bad

# $(1) is the job's name, $(2) the sed script that makes the mutant.
define mutant_prepare
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/in
	cat $(MUTANT_RTL) > $(MUTANT_DIR)/$(1)/golden.v
	sed -f $(2) $(MUTANT_DIR)/$(1)/golden.v > $(MUTANT_DIR)/$(1)/mutant_rtl.v
	! cmp -s $(MUTANT_DIR)/$(1)/golden.v $(MUTANT_DIR)/$(1)/mutant_rtl.v
	$(SYNTH) ref --top llr_rx_store $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
		-o $(MUTANT_DIR)/$(1)/in/reference.v $(MUTANT_DIR)/$(1)/golden.v > $(MUTANT_DIR)/$(1)/reference.log 2>&1
	$(SYNTH) --top llr_rx_store $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
		-o $(MUTANT_DIR)/$(1)/in/mutant.v $(MUTANT_DIR)/$(1)/mutant_rtl.v > $(MUTANT_DIR)/$(1)/mutant.log 2>&1
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIB_FILES),'$(lib)',)|; s|,\]|]|" \
		-e "s|@THREADS@|$(TOOL_THREADS)|" tools/mutant_proof.yaml.in > $(MUTANT_DIR)/$(1)/job.yaml
endef

define mutant_run
	cd $(MUTANT_DIR)/$(1) && cd "$$(pwd -P)" && { $(EQUIV) --config job.yaml > run.txt 2>&1; \
		status=$$?; tail -1 run.txt; echo "mutant proof $(1): exit $$status"; exit $$status; }
endef

mutant-proof:
	$(call mutant_prepare,survivor,tests/cases/mutant_store_accept.sed)
	$(call mutant_run,survivor)

mutant-proof-bad:
	$(call mutant_prepare,visible,tests/cases/mutant_store_visible.sed)
	( $(call mutant_run,visible) ); test $$? -eq 1
