SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/sorella_llr.toml
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include model/model.mk
include scripts/checks.mk
include tools/mutant_proof.mk

.PHONY: help lint bench bench-bad bench-long mutants early ci signoff check-flow-place check-flow-route check-flow-bad

help:
	@echo "targets: lint bench mutants synth place early check-floorplan model ci signoff"

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -Irtl --top-module sorella_llr scripts/lint.vlt \
		$(RTL_FILES) $(KIT_SRAM_MODEL) $(KIT_RTL_CELLS)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# PLACED DESIGN CHECKS
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

ci:
	bash scripts/ci.sh

# A whole sign-off of the layout rebuilt from the sources, then the project's own checks and the
# read-back of the hand-off views. Every step runs, and each one that fails is listed in
# build/signoff/failed_steps and fails the target at the end. The steps stand on lines of their own,
# because make -n still runs a line that calls make, and any sign-off run on it.
FINAL_CHECKS = CHECK_DB=$(FLOW_DIR)/final.odb CLOCK_DB=$(FLOW_DIR)/final.odb CHECK_NETLIST=$(FLOW_DIR)/final.v \
	CLOCK_SPEF=$(FLOW_DIR)/final.spef LATENCY_LOGS=build/signoff/full/bench
FAILED_STEPS = build/signoff/failed_steps

# One whole sign-off needs about 23 GB, so the project's checks and the read-back run beside it. The
# latency check reads the bench logs of this sign-off, so it runs last.
SIGNOFF_JOBS = 8
# A release run that records its figures passes SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
CHECKS_BESIDE = $(filter-out check-latency,$(CHECKS))

signoff: $(FINAL_GDS) views
	@mkdir -p build/signoff && rm -f $(FAILED_STEPS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff/full.log 2>&1 & release=$$!; \
		$(MAKE) -k $(CHECKS_BESIDE) $(FINAL_CHECKS) > build/signoff/checks.log 2>&1 || echo checks >> $(FAILED_STEPS); \
		$(MAKE) readback > build/signoff/readback.log 2>&1 || echo readback >> $(FAILED_STEPS); \
		wait $$release || echo signoff >> $(FAILED_STEPS); \
		cat build/signoff/checks.log build/signoff/readback.log build/signoff/full.log
	$(MAKE) check-latency $(FINAL_CHECKS) || echo check-latency >> $(FAILED_STEPS)
	@test ! -s $(FAILED_STEPS) || { echo "failed steps: $$(cat $(FAILED_STEPS))"; exit 1; }

# FLOW GATES
# The placed and the routed design against the CI gates: unconstrained endpoints, names in the SDC that
# match nothing, illegal macros, supplies, slack, unrouted nets and router DRC markers. A failed item
# passes only when tb/pending lists it for that stage.
check-flow-place: $(FLOW_DIR)/8_place.sum
	PNR="$(PNR)" FLOW_DIR=$(FLOW_DIR) scripts/check_flow.sh 8_place build/ci/check_flow_place.log

check-flow-route: $(FLOW_DIR)/13_finish.sum
	PNR="$(PNR)" FLOW_DIR=$(FLOW_DIR) CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_ROUTED=1 \
		scripts/check_flow.sh final build/ci/check_flow_route.log $(FLOW_DIR)/reports/eco_2_drc.rpt

# A placed copy with a mirrored SRAM and a cell off VDD, and an SDC with a name that matches nothing and
# the setup uncertainty raised past the slack, must fail on exactly those items.
check-flow-bad: $(FLOW_DIR)/8_place.sum
	@mkdir -p build/ci
	BAD_DB=build/ci/flow_bad.odb $(PNR) tests/cases/flow_bad/break.tcl > build/ci/flow_bad_break.log 2>&1
	PNR="$(PNR)" FLOW_DIR=build/ci CHECK_SDC=tests/cases/flow_bad/func_bad.sdc \
		scripts/check_flow.sh flow_bad build/ci/check_flow_bad.log > build/ci/check_flow_bad.txt; \
		status=$$?; cat build/ci/check_flow_bad.txt; test $$status -ne 0
	@while read -r line; do grep -q "^$$line" build/ci/check_flow_bad.txt || { echo "missing: $$line"; exit 1; }; done \
		< tests/cases/flow_bad/expected.txt

# The bench on a copy of the RTL with a deliberate bug must end in BENCH FAIL, in the run named before
# each patch.
bench-bad:
	bash scripts/bench_copy.sh nak_positions tests/cases/bench_bad/nak_bit_stays.patch
	bash scripts/bench_copy.sh reset_link tests/cases/bench_bad/rx_valid_past_reset.patch
	bash scripts/bench_copy.sh reset_link tests/cases/bench_bad/ready_after_reset.patch
	bash scripts/bench_copy.sh replay_timeout tests/cases/bench_bad/timer_during_replay.patch
	bash scripts/bench_copy.sh replay_timeout tests/cases/bench_bad/replay_past_ack.patch
	bash scripts/bench_copy.sh reset_ahb tests/cases/bench_bad/hreadyout_low_in_reset.patch
	bash scripts/bench_copy.sh reset_ahb tests/cases/bench_bad/early_access_dropped.patch
	bash scripts/bench_copy.sh timeout_zero tests/cases/bench_bad/timeout_zero_stops.patch

# Bench runs too long for sign-off's bench, which must end in BENCH PASS. timeout_zero waits out TIMEOUT 0
# (65,535 cycles) and lasts about 68,000 cycles.
bench-long:
	bash scripts/bench_copy.sh timeout_zero

# PICTURES FOR THE RECORDS
# runs/layout.png is drawn by flow/picture_readme.py from the final DEF; runs/placed.png is the
# placed picture of run r03.
run-pictures: $(FLOW_DIR)/reports/readme.png $(FLOW_DIR)/reports/placed.png
	cp $(FLOW_DIR)/reports/readme.png runs/layout.png
	convert $(FLOW_DIR)/reports/placed.png -resize 600x -colors 32 runs/placed.png
