# LAYOUT THROUGH PLACEMENT
FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/sorella_llr.v
FLOW_SDC ?= constraints/func.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl
PLACED_DEF := $(FLOW_DIR)/8_place.def

export FLOW_DIR FLOW_NETLIST FLOW_SDC THREADS

.PHONY: floorplan place route-check picture check-floorplan check-floorplan-bad flow-recheck

floorplan: $(FLOW_DIR)/5_scan.sum
place: $(FLOW_DIR)/8_place.sum
route-check: $(FLOW_DIR)/9_groute.sum

# CONTENT SUMS
# A stage reruns when the content of its inputs changes. Each .sum file is rewritten only when its
# sum differs, so a netlist or database rebuilt to the same bytes stops the chain there.
flow-recheck:

$(FLOW_DIR)/inputs.sum: $(FLOW_NETLIST) $(FLOW_SDC) rtl/llr_config.vh flow-recheck
	@mkdir -p $(@D)
	@sha256sum $(FLOW_NETLIST) $(FLOW_SDC) rtl/llr_config.vh > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# $(1) is the stage, $(2) the stage whose sum it reads.
define flow_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(2).sum flow/$(1).tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@cat $(FLOW_DIR)/reports/$(1).run

$(FLOW_DIR)/$(1).sum: $(FLOW_DIR)/$(1).odb
	@sha256sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stage,1_floorplan,inputs))
$(eval $(call flow_stage,2_pins,1_floorplan))
$(eval $(call flow_stage,3_power,2_pins))
$(eval $(call flow_stage,4_taps,3_power))
$(eval $(call flow_stage,5_scan,4_taps))
$(eval $(call flow_stage,6_global,5_scan))
$(eval $(call flow_stage,7_stitch,6_global))
$(eval $(call flow_stage,8_place,7_stitch))
$(eval $(call flow_stage,9_groute,8_place))

$(FLOW_DIR)/2_pins.odb: flow/pins.tsv

$(PLACED_DEF): $(FLOW_DIR)/8_place.sum

# PICTURE
# OpenROAD draws it from the DEF, since it cannot read the router's database.
picture: $(FLOW_DIR)/reports/placed.png

$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/8_place.sum flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/9_groute.sum
	CHECK_FLOORPLAN=$(FLOW_DIR)/5_scan.odb CHECK_PLACED=$(FLOW_DIR)/9_groute.odb \
		$(PNR) scripts/check_floorplan.tcl

# The same check on a copy of the placed design broken on purpose must fail on every item it breaks.
check-floorplan-bad: $(FLOW_DIR)/9_groute.sum
	$(PNR) tests/cases/floorplan_bad/break.tcl > $(FLOW_DIR)/logs/floorplan_bad.log 2>&1
	! CHECK_FLOORPLAN=$(FLOW_DIR)/floorplan_bad.odb CHECK_PLACED=$(FLOW_DIR)/floorplan_bad.odb \
		CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
		$(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1
	@grep "^FAIL" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@while read item; do \
		grep -q "^FAIL $$item " $(FLOW_DIR)/logs/check_floorplan_bad.log \
			|| { echo "the floorplan check passed $$item on the broken design"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "the floorplan check failed on every broken item"

# IR-DROP SPLIT
# Where the drop of each supply net arises on a layout, layer group by layer group (a design analysis,
# not a sign-off check). IR_POWER is an instance power table of a power run on the same layout.
IR_ODB ?= $(FLOW_DIR)/final.odb
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_DIR ?= build/ir_split
IR_MACRO_W ?= 0.003

.PHONY: ir-split
ir-split:
	@test -s $(IR_ODB) && test -s $(IR_POWER) || { echo "ir-split: $(IR_ODB) or $(IR_POWER) is missing"; exit 1; }
	@mkdir -p $(IR_DIR)
	@for net in VDD VSS; do python3 scripts/bump_sources.py $$net > $(IR_DIR)/$$net.sources || exit 1; \
		for level in 0 1 2 3 4 5 6; do \
			IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_MACRO_W=$(IR_MACRO_W) IR_SOURCES=$(IR_DIR)/$$net.sources \
			IR_NET=$$net IR_LEVEL=$$level IR_OUT=$(IR_DIR)/$$net.level$$level.csv \
			$(PNR) scripts/ir_split.tcl > $(IR_DIR)/$$net.level$$level.log 2>&1 || exit 1; \
		done; done
	python3 scripts/ir_split.py $(IR_DIR) | tee $(IR_DIR)/split.txt
