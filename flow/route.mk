# LAYOUT FROM THE CLOCK TREE TO GDS
ROUTE_COMMON := flow/timing.tcl
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_JOBS := SS TT FF layout func shift

.PHONY: cts groute route eco finish gds views picture-final

cts: $(FLOW_DIR)/10_cts.sum
groute: $(FLOW_DIR)/11_groute.sum
route: $(FLOW_DIR)/12_route.sum
eco: $(FLOW_DIR)/eco.sum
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
$(eval $(call flow_stage,13_finish,eco))

$(FLOW_DIR)/10_cts.odb $(FLOW_DIR)/11_groute.odb $(FLOW_DIR)/12_route.odb $(FLOW_DIR)/eco.odb \
	$(FLOW_DIR)/13_finish.odb: $(ROUTE_COMMON) constraints/shift.sdc
$(FLOW_DIR)/10_cts.odb: flow/skew_schedule.tsv

$(FINAL_DEF): $(FLOW_DIR)/13_finish.sum

# GDS
# The kit's cell layouts are merged into the routed DEF. The SRAM has no layout and stays an empty cell.
$(FINAL_GDS): $(FLOW_DIR)/13_finish.sum flow/14_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/14_gds.py -rd in_def=$(FINAL_DEF) -rd out_gds=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(FLOW_DIR)/logs/14_gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/14_gds.log; rm -f $@; exit 1; }
	@tail -3 $(FLOW_DIR)/logs/14_gds.log

# HAND-OFF VIEWS
# One session a corner for the timing models, so that no corner's delays leak into another's view,
# one for the abstract, netlist and parasitics, and one a mode for the constraints.
$(VIEWS_DIR)/views.sum: $(FLOW_DIR)/13_finish.sum flow/views.tcl $(FLOW_COMMON) $(ROUTE_COMMON) \
		constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	for job in $(VIEW_JOBS); do \
		VIEW_JOB=$$job $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/views_$$job.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/logs/views_$$job.log; exit 1; }; \
	done
	cd $(VIEWS_DIR) && sha256sum *.lib *.lef *.v *.spef *.sdc > views.sum

# PICTURE
picture-final: $(FLOW_DIR)/reports/final.png

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/13_finish.sum flow/picture_final.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1
