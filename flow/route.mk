# LAYOUT FROM THE CLOCK TREE TO GDS
ROUTE_COMMON := flow/timing.tcl
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_DIR ?= $(FLOW_DIR)/views

.PHONY: cts groute route eco recover finish gds views view-margins model-probe readback readback-bad picture-final picture-readme

cts: $(FLOW_DIR)/10_cts.sum
groute: $(FLOW_DIR)/11_groute.sum
route: $(FLOW_DIR)/12_route.sum
eco: $(FLOW_DIR)/eco_2.sum
recover: $(FLOW_DIR)/recover.sum
finish: $(FLOW_DIR)/13_finish.sum
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/views.sum

# STAGES
# The same content sums as the stages through placement. Each stage also reads the shared timing procs
# and the shift mode's constraints, and the tree the skew schedule.
$(eval $(call flow_stage,10_cts,8_place))
$(eval $(call flow_stage,11_groute,10_cts))
$(eval $(call flow_stage,12_route,11_groute))
$(eval $(call flow_stage,eco,12_route))
$(eval $(call flow_stage,eco_2,eco))
$(eval $(call flow_stage,recover,eco_2))
$(eval $(call flow_stage,13_finish,recover))

$(FLOW_DIR)/10_cts.odb $(FLOW_DIR)/11_groute.odb $(FLOW_DIR)/12_route.odb $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_2.odb \
	$(FLOW_DIR)/recover.odb $(FLOW_DIR)/13_finish.odb: $(ROUTE_COMMON) constraints/shift.sdc
$(FLOW_DIR)/10_cts.odb: flow/skew_schedule.tsv flow/scan_restitch.tcl
$(FLOW_DIR)/eco_2.odb: flow/eco.tcl

$(FINAL_DEF): $(FLOW_DIR)/13_finish.sum

# GDS
# The kit's cell layouts are merged into the routed DEF. The SRAM has no layout and stays an empty cell.
$(FINAL_GDS): $(FLOW_DIR)/13_finish.sum flow/14_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/14_gds.py -rd in_def=$(FINAL_DEF) -rd out_gds=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(FLOW_DIR)/logs/14_gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/14_gds.log; rm -f $@; exit 1; }
	@tail -3 $(FLOW_DIR)/logs/14_gds.log

# HAND-OFF VIEWS
# One session a corner for the timing models, so that no corner's delays leak into another's view, one
# a mode and corner for the clock arrivals that the chip constraints state, one for the abstract,
# netlist, parasitics and GDS, and one a mode for the constraints. VIEWS_FROM names another layout's
# folder, which is then taken as it stands.
VIEW_CORNERS := SS TT FF
VIEW_JOBS := $(VIEW_CORNERS) $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),arrival_$(mode)_$(corner))) \
	layout func shift
ifeq ($(VIEWS_FROM),$(FLOW_DIR))
VIEWS_LAYOUT := $(FLOW_DIR)/13_finish.sum $(FINAL_GDS)
else
VIEWS_LAYOUT := $(addprefix $(VIEWS_FROM)/,final.odb final.spef final.v final.gds)
endif
export VIEWS_FROM VIEWS_DIR

$(VIEWS_DIR)/views.sum: $(VIEWS_LAYOUT) flow/views.tcl flow/readback.tcl flow/model_margins.py $(FLOW_COMMON) \
		$(ROUTE_COMMON) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	for job in $(VIEW_JOBS); do \
		start=$$(date +%s); \
		VIEW_JOB=$$job $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/views_$$job.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/logs/views_$$job.log; exit 1; }; \
		echo "views $$job: $$(( $$(date +%s) - start )) s"; \
	done
	$(MAKE) --no-print-directory view-margins
	cd $(VIEWS_DIR) && sha256sum *.lib *.lef *.v *.spef *.sdc *.gds > views.sum

# MODEL MARGINS
# Each corner's model from the timer is read back against the flat netlist, and flow/model_margins.py
# writes the view with the difference of each port that the model reads fast.
MEASURE_DIR := $(FLOW_DIR)/views_work/measure

view-margins:
	@mkdir -p $(MEASURE_DIR)
	for corner in $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		for side in flat top; do \
			READBACK_JOB=$${side}_$$corner READBACK_DIR=$(MEASURE_DIR) READBACK_FLAT=$(MEASURE_DIR) READBACK_MEASURE=1 \
				READBACK_MODEL=$(FLOW_DIR)/views_work/sorella_llr_$${corner}_timer.lib \
				$(PNR) flow/readback.tcl > $(FLOW_DIR)/logs/views_measure_$${side}_$$corner.log 2>&1 \
				|| { tail -20 $(FLOW_DIR)/logs/views_measure_$${side}_$$corner.log; exit 1; }; \
		done; \
		python3 flow/model_margins.py $(FLOW_DIR)/views_work/sorella_llr_$${corner}_timer.lib \
			$(MEASURE_DIR)/flat_$$corner.tsv $(MEASURE_DIR)/top_$$corner.tsv $(MEASURE_DIR)/exempt.txt \
			$(VIEWS_DIR)/sorella_llr_$$corner.lib $(MEASURE_DIR)/margins_$$corner.tsv || exit 1; \
		echo "views margins $$corner: $$(( $$(date +%s) - start )) s"; \
	done

# One full adder with its CON output loaded, timed flat, flat without its CON to SN arc, and through the
# timer's model of it, which shows the arc that the model leaves out.
model-probe:
	@mkdir -p build/checks/model_probe
	for side in flat model; do \
		PROBE_SIDE=$$side $(PNR) scripts/model_probe.tcl > build/checks/model_probe/$$side.log 2>&1 \
			|| { tail -5 build/checks/model_probe/$$side.log; exit 1; }; \
	done
	@grep -h "setup slack\|without" build/checks/model_probe/flat.log build/checks/model_probe/model.log
	@test $$(cat build/checks/model_probe/flat.log build/checks/model_probe/model.log | grep -c "setup slack\|without") -eq 3 \
		|| { echo "FAIL model-probe: the probe did not print its three slack lines"; exit 1; }

# READ-BACK
# A one-instance top reads the LEF and each corner's Liberty, and its port timing at SS, TT and FF must
# match the flat routed netlist with its SPEF within the tolerance in flow/settings.tcl. KLayout then
# reads the LEF and the GDS into one layout, whose pins and outline must agree. READBACK_CORNERS and
# READBACK_FLAT (a folder with the flat sessions' tables) serve the bad case.
READBACK_DIR ?= $(FLOW_DIR)/readback
READBACK_CORNERS ?= SS TT FF
READBACK_FLAT ?= $(READBACK_DIR)
READBACK_LEF ?= $(VIEWS_DIR)/sorella_llr.lef
READBACK_NEEDS ?= $(VIEWS_DIR)/views.sum
export READBACK_DIR READBACK_FLAT

readback: $(READBACK_NEEDS)
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	for corner in $(READBACK_CORNERS); do \
		for side in flat top; do \
			test $$side = flat -a "$(READBACK_FLAT)" != "$(READBACK_DIR)" && continue; \
			start=$$(date +%s); \
			READBACK_JOB=$${side}_$$corner $(PNR) flow/readback.tcl > $(READBACK_DIR)/$${side}_$$corner.log 2>&1 \
				|| { grep -E "^(FAIL|Error|\[ERROR)" $(READBACK_DIR)/$${side}_$$corner.log | head -20; status=1; }; \
			echo "readback $${side}_$$corner: $$(( $$(date +%s) - start )) s"; \
		done; \
		grep -h "^model" $(READBACK_DIR)/top_$$corner.log || true; \
	done; \
	start=$$(date +%s); \
	$(PYTHON_EXE) flow/readback_layout.py $(READBACK_LEF) $(VIEWS_DIR)/sorella_llr.gds \
		> $(READBACK_DIR)/layout.log 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|pins|outline)" $(READBACK_DIR)/layout.log; \
	echo "readback layout: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A Liberty with one setup arc removed and a LEF with one pin moved must fail the read-back on
# exactly those items. The flat side is the good read-back's.
READBACK_BAD_DIR := $(FLOW_DIR)/readback_bad

readback-bad: readback
	rm -rf $(READBACK_BAD_DIR) && mkdir -p $(READBACK_BAD_DIR)/views
	for view in $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.sdc $(VIEWS_DIR)/*.gds $(VIEWS_DIR)/*.v $(VIEWS_DIR)/*.spef; do \
		ln -sf $$(realpath $$view) $(READBACK_BAD_DIR)/views/; done
	tclsh tests/cases/views_bad/break.tcl $(VIEWS_DIR) $(READBACK_BAD_DIR)/views
	! $(MAKE) --no-print-directory readback VIEWS_DIR=$(READBACK_BAD_DIR)/views READBACK_CORNERS=SS \
		READBACK_DIR=$(READBACK_BAD_DIR) READBACK_FLAT=$(READBACK_DIR) READBACK_NEEDS= \
		> $(READBACK_BAD_DIR)/readback.txt 2>&1
	@cat $(READBACK_BAD_DIR)/readback.txt
	@while read -r line; do grep -qF "$$line" $(READBACK_BAD_DIR)/readback.txt \
		|| { echo "the read-back passed: $$line"; exit 1; }; done < tests/cases/views_bad/expected.txt
	@! grep "^FAIL" $(READBACK_BAD_DIR)/readback.txt | grep -vF -f tests/cases/views_bad/expected.txt \
		|| { echo "the read-back failed on more than the broken items"; exit 1; }
	@echo "the read-back failed on every broken view"

# PICTURE
picture-final: $(FLOW_DIR)/reports/final.png

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/13_finish.sum flow/picture_final.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1

# README PICTURE
# Macros and cells filled by what they do over a faint outline of the M8 and M9 mesh, from the DEF.
picture-readme: $(FLOW_DIR)/reports/readme.png

$(FLOW_DIR)/reports/readme.png: $(FINAL_DEF) flow/picture_readme.py
	$(PYTHON_EXE) flow/picture_readme.py $(FINAL_DEF) $@ $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
