# FOLDERS AND FILES
ECO_DIR = build/eco
ECO_CONFIG = signoff/sorella_llr_eco.toml
ECO_SRC_DIR = $(ECO_DIR)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_LAYOUT = $(addprefix $(ECO_FLOW_DIR)/,final.odb final.spef final.v final.gds)
ECO_VIEWS_DIR = $(ECO_FLOW_DIR)/views
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_SIGNOFF_DIR = build/signoff/eco
ECO_LATENCY_LOGS ?= $(ECO_SIGNOFF_DIR)/bench
ECO_DRC_REPORT ?= $(ECO_FLOW_DIR)/reports/eco_drc.rpt

# The bench patch is optional, and an empty one changes nothing.
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES)

include tools/eco.mk
-include eco/layout.mk

.PHONY: eco-src eco-bench eco-mutants eco-views eco-readback eco-checks check-flow-eco signoff-eco

# PATCHED SOURCES
# A fresh copy of rtl/ and tb/ with the patches applied. The copy is redone when the content of its
# inputs changes, and synthesis reruns only when the content of the patched RTL changes.
eco-src: $(ECO_SRC_DIR)/rtl.sum

$(ECO_SRC_DIR)/inputs.sum: $(ECO_INPUTS) flow-recheck
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC_DIR)/copy.sum: $(ECO_SRC_DIR)/inputs.sum
	rm -rf $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/tb $@
	cp -r rtl tb $(ECO_SRC_DIR)/
	for patch_file in $(ECO_PATCHES); do \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $$patch_file \
			|| { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	cp $< $@

$(ECO_SRC_DIR)/rtl.sum: $(ECO_SRC_DIR)/copy.sum
	@cd $(ECO_SRC_DIR) && sha256sum rtl/* > rtl.sum.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BENCH AND MUTANTS
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco_mutants

# VIEWS
# The layout's views target keeps its logs and work files in the release's folder, so the ECO runs the
# same jobs with its own folder as FLOW_DIR. A sub-make that names the ECO's views in VIEWS_DIR, as the
# read-back does, takes the layout's rule instead.
eco-views: eco-layout
	$(MAKE) --no-print-directory $(ECO_VIEWS_DIR)/views.sum

ifneq ($(VIEWS_DIR),$(ECO_VIEWS_DIR))
$(ECO_VIEWS_DIR)/views.sum: $(ECO_LAYOUT) flow/views.tcl $(FLOW_COMMON) $(ROUTE_COMMON) \
		constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_FLOW_DIR)/logs
	for job in $(VIEW_JOBS); do \
		start=$$(date +%s); \
		VIEW_JOB=$$job FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_FROM=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
			$(PNR) flow/views.tcl > $(ECO_FLOW_DIR)/logs/views_$$job.log 2>&1 \
			|| { tail -20 $(ECO_FLOW_DIR)/logs/views_$$job.log; exit 1; }; \
		echo "views $$job: $$(( $$(date +%s) - start )) s"; \
	done
	cd $(ECO_VIEWS_DIR) && sha256sum *.lib *.lef *.v *.spef *.sdc *.gds > views.sum
endif

# READ-BACK
# READBACK_FLAT is named too, because flow/route.mk exports the release's folder in it to every recipe,
# and the flat side runs only where it equals READBACK_DIR.
eco-readback: eco-views
	$(MAKE) --no-print-directory readback VIEWS_FROM=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
		READBACK_DIR=$(ECO_FLOW_DIR)/readback READBACK_FLAT=$(ECO_FLOW_DIR)/readback READBACK_NEEDS=

# PROJECT CHECKS
# The reset check simulates the patched RTL, and the others read the ECO's database and netlist. Every
# check runs, and any failure fails the target. RTL_FILES is set for the reset check alone, since the
# release's synthesis rule reads it too.
ECO_DATABASE_CHECKS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_DB=$(ECO_FLOW_DIR)/final.odb \
	CLOCK_DB=$(ECO_FLOW_DIR)/final.odb CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v \
	CLOCK_SPEF=$(ECO_FLOW_DIR)/final.spef LATENCY_LOGS=$(ECO_LATENCY_LOGS)

eco-checks: eco-src
	status=0; \
	$(MAKE) --no-print-directory check-reset CHECKS_DIR=$(ECO_CHECKS_DIR) RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory -k check-reset-netlist check-scan check-clock-tree check-cells check-latency \
		$(ECO_DATABASE_CHECKS) || status=1; \
	exit $$status

# FLOW GATES
# The routed gates of the release on the ECO's database, with the router's report of the ECO.
check-flow-eco: eco-layout
	PNR="$(PNR)" FLOW_DIR=$(ECO_FLOW_DIR) CHECK_SPEF=$(ECO_FLOW_DIR)/final.spef CHECK_ROUTED=1 \
		scripts/check_flow.sh final build/ci/check_flow_eco.log $(ECO_DRC_REPORT)

# SIGN-OFF
# A whole sign-off of the ECO alone, then its checks and read-back, run as make signoff runs them beside
# the release's.
ECO_FAILED_STEPS = build/signoff/eco_failed_steps

signoff-eco: eco-src eco-synth eco-views
	@mkdir -p build/signoff && rm -f $(ECO_FAILED_STEPS)
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_DIR) || echo signoff-eco >> $(ECO_FAILED_STEPS)
	$(MAKE) --no-print-directory eco-checks || echo eco-checks >> $(ECO_FAILED_STEPS)
	$(MAKE) --no-print-directory eco-readback || echo eco-readback >> $(ECO_FAILED_STEPS)
	@test ! -s $(ECO_FAILED_STEPS) || { echo "failed steps: $$(cat $(ECO_FAILED_STEPS))"; exit 1; }
