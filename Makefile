SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/sorella_llr.toml
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help lint bench mutants early check-floorplan ci signoff

help:
	@echo "targets: lint bench mutants synth place early check-floorplan model ci signoff"

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Irtl --top-module sorella_llr $(RTL_FILES) $(KIT_CELL_MODELS)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# PLACED DESIGN CHECKS
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

ci:
	bash scripts/ci_checks.sh

signoff:
	signoff run $(CONFIG) --out build/signoff/full
