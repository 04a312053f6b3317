SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

# Synthesis, layout and equivalence rules live with the tool set
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk

.PHONY: help model sim unit ci signoff early check-floorplan clean xcheck synth floorplan place timing equivalence picture

help:
	@echo "make model            reference model: test vectors into tests/cases and the decision check"
	@echo "make sim              top-level bench, every run, in Verilator"
	@echo "make unit             unit benches"
	@echo "make xcheck           four-state reset run: no control output unknown after reset"
	@echo "make synth            synthesis at the slow corner"
	@echo "make floorplan        floorplan, macros, pins, power grid, scan swap"
	@echo "make place            global placement, chain stitching, placement repair"
	@echo "make early            sign-off's constraint and tap checks on the placed design"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make ci               what CI runs"
	@echo "make signoff          every level from a clean checkout, then the whole sign-off"

# MODEL
model:
	PYTHONPATH=model $(PYTHON) model/gen_cases.py
	PYTHONPATH=model $(PYTHON) model/check_model.py

# SIMULATION
sim:
	$(PYTHON) scripts/run_bench.py --build $(BUILD)/sim

unit:
	$(PYTHON) scripts/run_units.py --build $(BUILD)/unit

clean:
	rm -rf $(BUILD)/sim $(BUILD)/unit

# LAYOUT
synth floorplan place timing picture:
	$(FLOW) $@

equivalence:
	$(FLOW) eqcheck EQ_STAGE=place

check-floorplan:
	$(FLOW) check check-case

early: place
	$(SIGNOFF) run signoff/ssbd.toml --early $(BUILD)/flow/place/ssbd.def --out $(BUILD)/signoff_early

# CHECKS
SIGNOFF_CI_ONLY ?= lock,design,bench,mutants

ci:
	$(SIGNOFF) run signoff/ssbd.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff_ci
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck

# FOUR-STATE RESET RUN
xcheck:
	tools/xcheck.sh $(BUILD)/xcheck
