# ECO LAYOUT
# Release 1.1 starts from the routed 1.0 database and its netlist. The patch stage copies the changed
# registers' cones from the ECO netlist, places and routes them, the repair stage mends the paths
# through them, and the 1.0 finish script and GDS merge write the final views in ECO_FLOW_DIR.
ECO_FLOW_DIR ?= build/eco/flow
ECO_SYNTH_NETLIST ?= build/eco/synth/sorella_llr.v
ECO_START := $(FLOW_DIR)/final.odb

.PHONY: eco-layout eco-patch

eco-patch: $(ECO_FLOW_DIR)/1_patch.sum
eco-layout: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/start.odb: $(FLOW_DIR)/13_finish.sum
	@mkdir -p $(ECO_FLOW_DIR)/logs
	cp $(ECO_START) $@

# The cones to copy, the routed nets that they start from and the gates left dead, from a random
# simulation of both netlists (a proof follows on the final netlist).
$(ECO_FLOW_DIR)/patch.tcl: $(FLOW_DIR)/13_finish.sum $(ECO_SYNTH_NETLIST) eco/cone_patch.py
	@mkdir -p $(ECO_FLOW_DIR)/logs
	python3 eco/cone_patch.py --skip-port 'scan_out*' $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def \
		$(ECO_SYNTH_NETLIST) $(ECO_FLOW_DIR) $(EQUIV_LIB_FILES) > $(ECO_FLOW_DIR)/logs/cone_patch.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/logs/cone_patch.log; rm -f $@; exit 1; }
	@grep -E "^(changed_points|cells_|cut_nets)" $(ECO_FLOW_DIR)/patch_summary.txt

# $(1) is the stage, $(2) its script, $(3) the content sums that it reads.
define eco_stage
$(ECO_FLOW_DIR)/$(1).odb: $(3) $(2) $(FLOW_COMMON) $(ROUTE_COMMON) eco/settings.tcl eco/touched.tcl \
		constraints/shift.sdc
	FLOW_DIR=$(ECO_FLOW_DIR) $(PNR) $(2) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
		|| (tail -20 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1)
	@cat $(ECO_FLOW_DIR)/reports/$(1).run

$(ECO_FLOW_DIR)/$(1).sum: $(ECO_FLOW_DIR)/$(1).odb
	@sha256sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(ECO_FLOW_DIR)/patch.sum: $(ECO_FLOW_DIR)/patch.tcl $(ECO_FLOW_DIR)/start.odb
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call eco_stage,1_patch,eco/1_patch.tcl,$(ECO_FLOW_DIR)/patch.sum))
$(eval $(call eco_stage,eco,eco/2_repair.tcl,$(ECO_FLOW_DIR)/1_patch.sum))
$(eval $(call eco_stage,13_finish,flow/13_finish.tcl,$(ECO_FLOW_DIR)/eco.sum))

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/13_finish.sum flow/14_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/14_gds.py -rd in_def=$(ECO_FLOW_DIR)/final.def -rd out_gds=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_FLOW_DIR)/logs/14_gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/logs/14_gds.log; rm -f $@; exit 1; }
	@tail -3 $(ECO_FLOW_DIR)/logs/14_gds.log
