SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

# Synthesis, layout and equivalence rules live with the tool set
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk

.PHONY: help model sim unit ci signoff signoff-base signoff-derivatives signoff-tall signoff-fast early check-floorplan clean xcheck synth floorplan place timing equivalence picture picture-placement congestion-map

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
	@echo "make eco              kit-update ECO on the closed layout, GDS and its own checks"
	@echo "make meco             metal-only change CR-1 on the ECO layout, GDS, proofs and its own checks"
	@echo "make feco-place       the tape-out layout ssbd_feco through placement; feco-gds to GDS, feco-own for its own scripts"
	@echo "make handoff          hand-off views of the closed, the ECO, the metal-change, the full-layer change, the tall and the fast layout (doc/handoff.rst)"
	@echo "make tall-place       the tall derivative ssbd_tall through placement; tall-gds to GDS"
	@echo "make tall-own         the project's own scripts on the routed ssbd_tall"
	@echo "make fast-place       the 1.1 GHz speed grade ssbd_fast through placement; fast-gds to GDS, fast-own for its own scripts"
	@echo "make records          worst paths, clock tree, enables and undecided points of the last sign-off run"
	@echo "make scan-enable-report  scan enable tree in shift at each corner of the last sign-off run"
	@echo "make picture-placement   cells by unit, macros and pins of the final layout into doc/placement.png"
	@echo "make congestion-map   heat maps and usage by layer of the global route stage's input; tall-congestion for ssbd_tall"
	@echo "make hold-buffers     hold buffers of the final layout by the endpoint class they repair"
	@echo "make signoff          every level from a clean checkout, then the whole sign-off"
	@echo "make cr1              RTL and model with change CR-1 applied, in build/cr1, and its design file"
	@echo "make cr1-model        CR-1 bench runs from the patched model into tests/cases/cr1_*, and their check"
	@echo "make cr1-sim          CR-1 bench runs on the patched RTL, or on NETLIST="
	@echo "make cr1-sim-case     CR-1 bench runs on the released RTL, which must fail where CR-1 shows"
	@echo "make cr1-mutants      mutants of the CR-1 logic, each against the CR-1 bench runs"
	@echo "make cr1-coverage     line and toggle coverage of the lines that the CR-1 patch adds"
	@echo "make cr2              RTL and model with change CR-2 on CR-1 and the wrap run's bench copy, in build/cr2, and their design files"
	@echo "make cr2-model        CR-2 bench runs from the patched model into tests/cases/cr2_*, and their check"
	@echo "make cr2-sim          CR-2 twin runs on the released bench, then the wrap run on the bench copy; patched RTL, or NETLIST="
	@echo "make cr2-sim-case     CR-2 bench runs on the CR-1 RTL, which must fail at the sequence numbers alone"
	@echo "make cr2-mutants      mutants of the CR-2 logic, each against the CR-2 bench runs"
	@echo "make cr2-coverage     line and toggle coverage of the lines that the CR-2 patch adds"
	@echo "make held-exponent-case  the held-exponent run on the CR-1 and CR-2 RTL without the fix, which must fail"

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
synth floorplan place timing picture picture-placement congestion-map:
	$(FLOW) $@

equivalence:
	$(FLOW) equivalence EQ_STAGE=place

check-floorplan:
	$(FLOW) check check-case

early: place
	$(SIGNOFF) run signoff/ssbd.toml --early $(BUILD)/flow/place/ssbd.def --out $(BUILD)/signoff_early

# CHECKS
SIGNOFF_CI_ONLY ?= lock,design,bench,coverage,mutants

ci:
	$(SIGNOFF) run signoff/ssbd.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff_ci
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) pin-order-case
	$(MAKE) cr1-sim
	$(MAKE) cr1-sim-case
	$(MAKE) cr2-sim
	$(MAKE) cr2-sim-case
	$(MAKE) cr2-sim $(FECO_CR2)
	$(MAKE) held-exponent-case
	$(MAKE) feco-check
	$(MAKE) feco-early
	$(MAKE) tall-check
	$(MAKE) tall-early
	$(MAKE) fast-check
	$(MAKE) fast-early

# FOUR-STATE RESET RUN
# On the RTL, or on a netlist with XCHECK_NETLIST=.
XCHECK_NETLIST ?=
XCHECK_DIR ?= $(BUILD)/xcheck$(if $(XCHECK_NETLIST),_netlist)
.PHONY: xcheck-netlist-case

xcheck:
	tools/xcheck.sh $(XCHECK_DIR) $(XCHECK_NETLIST)

# Passes only if the run on a netlist rejects a copy whose credit register
# takes its D from a net that nothing drives.
xcheck-netlist-case:
	@test -n "$(XCHECK_NETLIST)" || { echo "give XCHECK_NETLIST="; exit 1; }
	@mkdir -p $(BUILD)/xcheck_case
	@sed -E '/cand_credit\$$_DFF_P_ /,/;/ s/\.D\([^)]*\)/.D(xcheck_open)/' $(XCHECK_NETLIST) > $(BUILD)/xcheck_case/ssbd.v
	@if tools/xcheck.sh $(BUILD)/xcheck_case/run $(BUILD)/xcheck_case/ssbd.v > $(BUILD)/xcheck_case/run.log 2>&1; then \
		echo "four-state run passed a credit register without reset"; exit 1; fi
	@grep -q "unknown core control output.*cand_credit=x" $(BUILD)/xcheck_case/run/xcheck.log || \
		{ tail -5 $(BUILD)/xcheck_case/run.log; exit 1; }
	@echo "four-state run rejects the netlist without the credit reset: $$(tail -1 $(BUILD)/xcheck_case/run.log)"

# SCAN SHIFT
# Runs on the routed netlist once there is one, else on a netlist written
# from the placed database, unless NETLIST= names another.
SCAN_DIR = $(BUILD)/scan
PLACED_NETLIST = $(SCAN_DIR)/place/ssbd.v
LAYOUT_NETLIST = $(firstword $(wildcard $(BUILD)/flow/final/ssbd.v) $(PLACED_NETLIST))
SHIFT_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LAYOUT_NETLIST))

.PHONY: scan-shift scan-shift-case targets targets-case

$(PLACED_NETLIST): $(BUILD)/flow/place/ssbd.odb
	$(FLOW) -f tools/scan.mk scan-netlist SCAN_NETLIST=$@

scan-shift: $(SHIFT_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SHIFT_NETLIST) --build $(SCAN_DIR)/shift

# Passes only if the trace and the shift run both reject a chain cut in the
# simulated copy.
scan-shift-case: $(SHIFT_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@if $(PYTHON) scripts/scan_shift.py $(SHIFT_NETLIST) --build $(SCAN_DIR)/shift_case \
		--fault tests/faults/scan_si_tied.txt > $(SCAN_DIR)/shift_case.log 2>&1; then \
		echo "scan shift passed a cut chain"; exit 1; \
	fi
	@grep -q "^FAIL chain 4: broken" $(SCAN_DIR)/shift_case.log || { echo "the trace missed the cut chain"; exit 1; }
	@grep -q "^chain 4: .*FAIL$$" $(SCAN_DIR)/shift_case.log || { echo "the shift run missed the cut chain"; exit 1; }
	@echo "scan shift rejects the cut chain: $$(grep '^chain 4: ' $(SCAN_DIR)/shift_case.log)"

# OWN TARGETS
# Cell count, outline, SLVT share and the combiner loop's assertion, on the
# stage of the shift run and the bench builds of make sim.
LAYOUT_DEF = $(firstword $(wildcard $(BUILD)/flow/final/ssbd.def) $(BUILD)/flow/place/ssbd.def)
TARGETS_DEF = $(if $(filter command line,$(origin DEF)),$(DEF),$(LAYOUT_DEF))

TARGETS_BENCH ?= $(BUILD)/sim

targets: $(SHIFT_NETLIST)
	$(PYTHON) scripts/check_targets.py --def $(TARGETS_DEF) --netlist $(SHIFT_NETLIST) --bench $(TARGETS_BENCH)

# Passes only if the report fails the outline and the SLVT share of a small bad layout.
targets-case:
	@mkdir -p $(SCAN_DIR)
	@if $(PYTHON) scripts/check_targets.py --def tests/cases/targets_bad/placed.def --netlist tests/cases/targets_bad/ssbd.v \
		--bench tests/cases/targets_bad > $(SCAN_DIR)/targets_case.log 2>&1; then \
		echo "targets report passed a bad layout"; exit 1; \
	fi
	@grep -q "TARGETS FAIL: die aspect ratio, SLVT share" $(SCAN_DIR)/targets_case.log || { cat $(SCAN_DIR)/targets_case.log; exit 1; }
	@echo "targets report rejects the bad layout: $$(tail -1 $(SCAN_DIR)/targets_case.log)"

# HOLD BUFFERS
# Hold buffers of a layout by the endpoint they repair, on the final netlist
# of build/flow unless NETLIST= names another.
CELL_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
HOLD_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/flow/final/ssbd.v)
HOLD_LIST ?= $(BUILD)/hold_buffers.txt
.PHONY: hold-buffers hold-buffers-case

hold-buffers:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST) --lef-dir $(CELL_LEF_DIR) --list $(HOLD_LIST)

# Passes only if the count refuses a cell named by hold repair that is no
# buffer, also where it drives nothing beside an unloaded hold buffer, and a
# netlist that is missing.
hold-buffers-case:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/hold_buffers.py tests/cases/hold_buffers_bad/ssbd.v --lef-dir $(CELL_LEF_DIR) \
		> $(BUILD)/hold_buffers_case.log 2>&1; then \
		echo "hold buffer count passed a bad netlist"; exit 1; \
	fi
	@grep -q "HOLD BUFFERS FAIL: hold2: .* is no buffer" $(BUILD)/hold_buffers_case.log || \
		{ cat $(BUILD)/hold_buffers_case.log; exit 1; }
	@if $(PYTHON) scripts/hold_buffers.py tests/cases/hold_buffers_bad/missing.v --lef-dir $(CELL_LEF_DIR) \
		> $(BUILD)/hold_buffers_missing.log 2>&1; then \
		echo "hold buffer count passed a missing netlist"; exit 1; \
	fi
	@grep -q "HOLD BUFFERS FAIL: no " $(BUILD)/hold_buffers_missing.log || { cat $(BUILD)/hold_buffers_missing.log; exit 1; }
	@if $(PYTHON) scripts/hold_buffers.py tests/cases/hold_buffers_unloaded/ssbd.v --lef-dir $(CELL_LEF_DIR) \
		> $(BUILD)/hold_buffers_unloaded.log 2>&1; then \
		echo "hold buffer count passed a gate named by hold repair that drives nothing"; exit 1; \
	fi
	@grep -q "HOLD BUFFERS FAIL: hold3: .* is no buffer" $(BUILD)/hold_buffers_unloaded.log || \
		{ cat $(BUILD)/hold_buffers_unloaded.log; exit 1; }
	@echo "hold buffer count rejects the bad netlists: $$(cat $(BUILD)/hold_buffers_case.log); $$(cat $(BUILD)/hold_buffers_unloaded.log)"

# HAND-OFF VIEWS
HANDOFF = $(MAKE) --no-print-directory -f tools/handoff.mk
.PHONY: handoff handoff-base pin-order-case records records-case scan-enable-report

handoff: handoff-base feco-handoff tall-handoff fast-handoff

handoff-base:
	$(FLOW) gds THREADS=$(THREADS)
	$(HANDOFF) HANDOFF_FLOW_DIR=$(BUILD)/flow
	$(MAKE) eco
	$(HANDOFF) HANDOFF_FLOW_DIR=$(BUILD)/eco HANDOFF_NAME=ssbd_eco HANDOFF_RULES=$(BUILD)/kit_update/rcx_patterns.rules \
		HANDOFF_VIEW_DIR=$(BUILD)/flow/views
	$(MAKE) meco
	$(HANDOFF) HANDOFF_FLOW_DIR=$(BUILD)/meco HANDOFF_NAME=ssbd_meco HANDOFF_RULES=$(BUILD)/kit_update/rcx_patterns.rules \
		HANDOFF_VIEW_DIR=$(BUILD)/flow/views

pin-order-case:
	$(HANDOFF) pin-order-case liberty-order-case

# RUN RECORD FIGURES
RECORDS = $(MAKE) --no-print-directory -f tools/flow.mk -f tools/records.mk
records records-case scan-enable-report:
	$(RECORDS) $@ RECORD_RUN=$(BUILD)/signoff_full

# KIT-UPDATE ECO
# The ECO starts from the closed routed layout in build/flow.
ECO = $(MAKE) --no-print-directory -f tools/eco.mk
.PHONY: eco eco-cases

eco:
	$(ECO) eco eco-check

eco-cases:
	$(ECO) kit-update-case eco-check-case

# METAL-ONLY CHANGE
# CR-1 in metal on the kit-update layout in build/eco, with the patched RTL
# that make cr1 writes.
MECO = $(MAKE) --no-print-directory -f tools/meco.mk
.PHONY: meco meco-cases

meco: cr1
	$(MECO) meco

meco-cases:
	$(MECO) meco-check-case

# TAPE-OUT LAYOUT
# ssbd_feco: the base's function with CR-1, CR-2 and the held-exponent fix in
# the base's slot on the updated kit at 1.0 GHz, the layout that would tape
# out. Its flow is the base's with flow/feco_layout_settings.mk, in
# build/feco, on its own copy of the patched RTL, and it takes the base's pin
# order from the base's pin placement.
FECO_DIR = $(BUILD)/feco
FECO = $(FLOW) SETTINGS=flow/feco_layout_settings.mk FLOW_DIR=$(FECO_DIR) NETLIST=$(FECO_DIR)/synth/ssbd.v
FECO_NETLIST = $(FECO_DIR)/final/ssbd.v
FECO_TARGETS = --aspect 1.485 1.515
FECO_CR2 = CR2=$(FECO_DIR)/cr2 CR2_PATCHES="$(HELD_CR2_PATCHES)" CR2_DESIGN_ARGS="$(HELD_CR2_DESIGN_ARGS)"
.PHONY: feco-inputs feco-place feco-gds feco-early feco-check feco-report feco-own feco-handoff signoff-feco

feco-inputs:
	$(MAKE) cr2 $(FECO_CR2)
	$(FLOW) pin-order
	$(ECO) kit-update

feco-place: feco-inputs
	$(FECO) place

feco-gds: feco-inputs
	$(FECO) gds THREADS=$(THREADS)

feco-early: feco-place
	$(SIGNOFF) run signoff/ssbd_feco.toml --early $(FECO_DIR)/place/ssbd.def --out $(BUILD)/signoff_feco_early

feco-check: feco-place
	$(FECO) check

feco-report: feco-inputs
	$(FECO) report REPORT_STAGE=$(or $(REPORT_STAGE),final)

# The project's own scripts on the routed layout: scan shift, the CR-2 runs
# on its RTL and on its netlist, targets, the four-state reset run, the
# floorplan check, hold buffers by class, the banned-cell count and the
# distance from every cell to its nearest spare group.
feco-own:
	$(MAKE) scan-shift NETLIST=$(FECO_NETLIST) SCAN_DIR=$(BUILD)/scan_feco
	$(MAKE) cr2-sim $(FECO_CR2)
	$(MAKE) cr2-sim NETLIST=$(FECO_NETLIST) $(FECO_CR2)
	$(MAKE) held-exponent-case
	$(PYTHON) scripts/check_targets.py --def $(FECO_DIR)/final/ssbd.def --netlist $(FECO_NETLIST) \
		--settings flow/feco_layout_settings.mk --bench $(FECO_DIR)/cr2/sim $(FECO_TARGETS)
	$(MAKE) xcheck XCHECK_NETLIST=$(FECO_NETLIST) XCHECK_DIR=$(BUILD)/xcheck_feco
	$(MAKE) feco-check
	$(MAKE) hold-buffers NETLIST=$(FECO_NETLIST) HOLD_LIST=$(BUILD)/hold_buffers_feco.txt
	$(PYTHON) scripts/check_banned.py --banned $(BUILD)/kit_update/banned.txt $(FECO_NETLIST)
	$(PYTHON) scripts/spare_reach.py --spares $(FECO_DIR)/spares/spares.tsv --def $(FECO_DIR)/final/ssbd.def

feco-handoff: feco-gds
	$(HANDOFF) HANDOFF_FLOW_DIR=$(FECO_DIR) HANDOFF_NAME=ssbd_feco HANDOFF_RULES=$(BUILD)/kit_update/rcx_patterns.rules

signoff-feco:
	$(MAKE) feco-gds
	$(SIGNOFF_ONE) run signoff/ssbd_feco.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff_feco
	$(MAKE) feco-own
	$(MAKE) feco-handoff

# POWER
# Tables of a sign-off run's power, and the register shares of the workload
# run. The clock pin run loads what the sign-off run's power script loaded.
POWER_RUN ?= $(BUILD)/signoff_full
POWER_DIR = $(BUILD)/power
POWER_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/flow/final/ssbd.v)
POWER_THREADS ?= 4
OPENROAD ?= openroad
REGISTER_LISTS ?= $(filter-out %/units.tsv,$(wildcard scripts/power_registers/*.tsv))

.PHONY: power-table power-table-case register-shares register-shares-case

$(POWER_DIR)/clock_pins.tsv: $(POWER_RUN)/report.json flow/power_clock_pins.tcl
	@mkdir -p $(POWER_DIR)
	@rm -f $@ $(POWER_DIR)/power_check.tsv
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_DIR) $(OPENROAD) -no_splash -no_init -threads $(POWER_THREADS) \
		-exit flow/power_clock_pins.tcl > $(POWER_DIR)/clock_pins.log 2>&1; \
		grep -q "^clock pins:" $(POWER_DIR)/clock_pins.log || { grep -v STA-1212 $(POWER_DIR)/clock_pins.log | tail -5; exit 1; }

power-table: $(POWER_DIR)/clock_pins.tsv
	$(PYTHON) scripts/power_table.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --clock-pins $(POWER_DIR) \
		> $(POWER_DIR)/table.rst || { rm -f $(POWER_DIR)/table.rst; exit 1; }
	@cat $(POWER_DIR)/table.rst

# Passes only if the table refuses a run whose report lacks a figure.
power-table-case:
	@mkdir -p $(POWER_DIR)
	@if $(PYTHON) scripts/power_table.py --run tests/power/table_bad_run --netlist $(POWER_NETLIST) \
		--clock-pins $(POWER_DIR) > $(POWER_DIR)/table_case.log 2>&1; then \
		echo "power table passed a run without a clock figure"; exit 1; \
	fi
	@grep -q "POWER TABLE FAIL: report.json has no figure clock_power_mw" $(POWER_DIR)/table_case.log || \
		{ cat $(POWER_DIR)/table_case.log; exit 1; }
	@echo "power table rejects the bad run: $$(cat $(POWER_DIR)/table_case.log)"

register-shares:
	$(PYTHON) scripts/register_shares.py --netlist $(POWER_NETLIST) --build $(POWER_DIR)/shares $(REGISTER_LISTS)

# Passes only if the script rejects a bad row of each kind and a list without a qualifier column.
register-shares-case:
	@mkdir -p $(POWER_DIR)
	@if $(PYTHON) scripts/register_shares.py --netlist $(POWER_NETLIST) --build $(POWER_DIR)/shares_case \
		tests/power/shares_bad.tsv > $(POWER_DIR)/shares_case.log 2>&1; then \
		echo "register shares passed a bad list"; exit 1; \
	fi
	@grep -q "row 3: .*in_valid_late" $(POWER_DIR)/shares_case.log || { cat $(POWER_DIR)/shares_case.log; exit 1; }
	@grep -q "row 4: 4 columns" $(POWER_DIR)/shares_case.log || { cat $(POWER_DIR)/shares_case.log; exit 1; }
	@grep -q "row 5: no flip-flop .* u_fft.no_such_register" $(POWER_DIR)/shares_case.log || \
		{ cat $(POWER_DIR)/shares_case.log; exit 1; }
	@if $(PYTHON) scripts/register_shares.py --netlist $(POWER_NETLIST) --build $(POWER_DIR)/shares_case \
		tests/power/shares_bad_header.tsv > $(POWER_DIR)/shares_header_case.log 2>&1; then \
		echo "register shares passed a list without a qualifier column"; exit 1; \
	fi
	@grep -q "header lacks column qualifier" $(POWER_DIR)/shares_header_case.log || \
		{ cat $(POWER_DIR)/shares_header_case.log; exit 1; }
	@echo "register shares reject the bad lists: $$(grep -c 'row [0-9]' $(POWER_DIR)/shares_case.log) bad rows, one bad header"

# WHOLE SIGN-OFF
# Rebuilds the layout to GDS, runs the sign-off command, then the project's own
# scripts: scan shift, targets, the four-state reset run, the floorplan check and the
# hold buffers by class.
# The ECO follows on the closed layout with its own sign-off, then the metal-only
# change on the ECO's layout with its own, its proofs, its runs of the CR-1 bench
# on its netlist, and the hand-off views of all three. The sign-off runs renew
# runs/signoff.csv unless SIGNOFF_RECORD=.
SIGNOFF_RECORD ?= --record

# The derivative's branch runs beside the base's once the base's pins, which
# it takes its pin order from, and the updated kit's files are written. The
# sign-off runs themselves take turns, because two at once ran the machine
# out of memory (47 GB) in the first record of release 1.3.
SIGNOFF_ONE = flock $(BUILD)/.signoff.lock $(SIGNOFF)

signoff:
	$(MAKE) feco-inputs
	$(MAKE) tall-inputs
	$(MAKE) fast-inputs
	$(MAKE) -j3 --output-sync=recurse signoff-base signoff-feco signoff-derivatives

# The derivative and the speed grade take turns beside the base, so that no
# more than two layouts run at once.
signoff-derivatives:
	$(MAKE) signoff-tall
	$(MAKE) signoff-fast

signoff-base:
	$(FLOW) gds THREADS=$(THREADS)
	$(SIGNOFF_ONE) run signoff/ssbd.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff_full
	$(MAKE) scan-shift NETLIST=$(BUILD)/flow/final/ssbd.v
	$(MAKE) sim
	$(MAKE) targets DEF=$(BUILD)/flow/final/ssbd.def NETLIST=$(BUILD)/flow/final/ssbd.v
	$(MAKE) xcheck
	$(MAKE) check-floorplan
	$(MAKE) scan-shift-case
	$(MAKE) targets-case
	$(MAKE) records-case
	$(MAKE) hold-buffers NETLIST=$(BUILD)/flow/final/ssbd.v
	$(MAKE) hold-buffers-case
	$(MAKE) eco
	$(SIGNOFF_ONE) run signoff/ssbd_eco.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff_eco
	$(MAKE) targets DEF=$(BUILD)/eco/final/ssbd.def NETLIST=$(BUILD)/eco/final/ssbd.v
	$(MAKE) scan-shift NETLIST=$(BUILD)/eco/final/ssbd.v SCAN_DIR=$(BUILD)/scan_eco
	$(MAKE) eco-cases
	$(MAKE) meco
	$(SIGNOFF_ONE) run signoff/ssbd_meco.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff_meco
	$(MAKE) targets DEF=$(BUILD)/meco/final/ssbd.def NETLIST=$(BUILD)/meco/final/ssbd.v
	$(MAKE) scan-shift NETLIST=$(BUILD)/meco/final/ssbd.v SCAN_DIR=$(BUILD)/scan_meco
	$(MAKE) hold-buffers NETLIST=$(BUILD)/meco/final/ssbd.v HOLD_LIST=$(BUILD)/hold_buffers_meco.txt
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/meco/final/ssbd.v
	$(MAKE) xcheck-netlist-case XCHECK_NETLIST=$(BUILD)/meco/final/ssbd.v
	$(MAKE) cr1-sim
	$(MAKE) cr1-sim-case
	$(MAKE) cr1-sim NETLIST=$(BUILD)/meco/final/ssbd.v
	$(MAKE) meco-cases
	$(MAKE) handoff-base

# HELD-EXPONENT FIX
# A candidate that is lost under its read watch leaves the channel
# estimate's held exponent as it was. The fix is a patch on top of CR-1, or
# of CR-1 and CR-2, applied to the copies of the designs that carry it
# (ssbd_feco, ssbd_tall and ssbd_fast); rtl/ stays as released.
# Its run, held_exponent, is written by the patched model. design.json of
# CR-1 is at sign-off's maximum of runs, so the run has a design file of its
# own there; with CR-2 it joins the wrap run.
HELD_PATCHES = eco/held_exponent/rtl.patch eco/held_exponent/model.patch
HELD_CR1_PATCHES = $(CR1_PATCHES) $(HELD_PATCHES)
HELD_CR2_PATCHES = $(CR2_PATCHES) $(HELD_PATCHES)
HELD_CR2_DESIGN_ARGS = --held-exponent
.PHONY: held-exponent-case

# Passes only if the held-exponent run fails on the CR-1 and CR-2 RTL without
# the fix, at the track's occasions after the lost candidate and at the
# result after rst_n.
held-exponent-case:
	$(MAKE) --no-print-directory cr1 CR1=$(BUILD)/held_exponent/cr1 CR1_DESIGN_ARGS="--held-out $(BUILD)/held_exponent/cr1/design_held.json"
	$(MAKE) --no-print-directory cr2 CR2=$(BUILD)/held_exponent/cr2 CR2_DESIGN_ARGS=--held-exponent
	$(PYTHON) scripts/held_exponent_case.py --design $(BUILD)/held_exponent/cr1/design_held.json \
		--build $(BUILD)/held_exponent/cr1/case --threads $(CR1_THREADS)
	$(PYTHON) scripts/held_exponent_case.py --design $(BUILD)/held_exponent/cr2/design_wrap.json \
		--build $(BUILD)/held_exponent/cr2/case --threads $(CR2_THREADS)

# TALL DERIVATIVE
# ssbd_tall: the base's function with CR-1 on a tall outline, on the updated
# kit. Its flow is the base's with flow/tall_settings.mk, in build/tall, on
# its own copy of the patched RTL, and it takes the base's pin order from the
# base's pin placement.
TALL_DIR = $(BUILD)/tall
TALL = $(FLOW) SETTINGS=flow/tall_settings.mk FLOW_DIR=$(TALL_DIR) NETLIST=$(TALL_DIR)/synth/ssbd.v
TALL_NETLIST = $(TALL_DIR)/final/ssbd.v
TALL_TARGETS = --aspect 0.660 0.673
TALL_CR1 = CR1=$(TALL_DIR)/cr1 CR1_PATCHES="$(HELD_CR1_PATCHES)" CR1_HELD=$(TALL_DIR)/cr1/design_held.json
.PHONY: tall-inputs tall-place tall-gds tall-early tall-check tall-report tall-own tall-handoff tall-congestion

tall-inputs:
	$(MAKE) cr1 $(TALL_CR1)
	$(FLOW) pin-order
	$(ECO) kit-update

tall-place: tall-inputs
	$(TALL) place

tall-gds: tall-inputs
	$(TALL) gds THREADS=$(THREADS)

tall-early: tall-place
	$(SIGNOFF) run signoff/ssbd_tall.toml --early $(TALL_DIR)/place/ssbd.def --out $(BUILD)/signoff_tall_early

tall-check: tall-place
	$(TALL) check

tall-report: tall-inputs
	$(TALL) report REPORT_STAGE=$(or $(REPORT_STAGE),final)

# Heat maps by direction of the placement that enters global route, into
# doc/congestion_tall_horizontal.png and doc/congestion_tall_vertical.png.
tall-congestion: tall-inputs
	$(TALL) congestion-map CONGESTION_PNG=doc/congestion_tall

# The project's own scripts on the routed derivative: scan shift, the CR-1
# bench runs on its RTL and on its netlist, targets, the four-state reset run,
# the floorplan check, hold buffers by class, the banned-cell count and the
# distance from every cell to its nearest spare group.
tall-own:
	$(MAKE) scan-shift NETLIST=$(TALL_NETLIST) SCAN_DIR=$(BUILD)/scan_tall
	$(MAKE) cr1-sim $(TALL_CR1)
	$(MAKE) cr1-sim NETLIST=$(TALL_NETLIST) $(TALL_CR1)
	$(PYTHON) scripts/check_targets.py --def $(TALL_DIR)/final/ssbd.def --netlist $(TALL_NETLIST) \
		--settings flow/tall_settings.mk --bench $(TALL_DIR)/cr1/sim $(TALL_TARGETS)
	$(MAKE) xcheck XCHECK_NETLIST=$(TALL_NETLIST) XCHECK_DIR=$(BUILD)/xcheck_tall
	$(MAKE) tall-check
	$(MAKE) hold-buffers NETLIST=$(TALL_NETLIST) HOLD_LIST=$(BUILD)/hold_buffers_tall.txt
	$(PYTHON) scripts/check_banned.py --banned $(BUILD)/kit_update/banned.txt $(TALL_NETLIST)
	$(PYTHON) scripts/spare_reach.py --spares $(TALL_DIR)/spares/spares.tsv --def $(TALL_DIR)/final/ssbd.def

tall-handoff: tall-gds
	$(HANDOFF) HANDOFF_FLOW_DIR=$(TALL_DIR) HANDOFF_NAME=ssbd_tall HANDOFF_RULES=$(BUILD)/kit_update/rcx_patterns.rules

signoff-tall:
	$(MAKE) tall-gds
	$(SIGNOFF_ONE) run signoff/ssbd_tall.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff_tall
	$(MAKE) tall-own
	$(MAKE) tall-handoff

# FASTER SPEED GRADE
# ssbd_fast: the base's function with CR-1 in the base's slot on the updated
# kit, with the core clock at 1.1 GHz. Its flow is the base's with
# flow/fast_settings.mk, in build/fast, on its own copy of the patched RTL,
# and it takes the base's pin order from the base's pin placement.
FAST_DIR = $(BUILD)/fast
FAST = $(FLOW) SETTINGS=flow/fast_settings.mk FLOW_DIR=$(FAST_DIR) NETLIST=$(FAST_DIR)/synth/ssbd.v
FAST_NETLIST = $(FAST_DIR)/final/ssbd.v
FAST_TARGETS = --aspect 1.485 1.515
FAST_CR1 = CR1=$(FAST_DIR)/cr1 CR1_PATCHES="$(HELD_CR1_PATCHES)" CR1_HELD=$(FAST_DIR)/cr1/design_held.json
.PHONY: compare-case fast-inputs fast-synth fast-place fast-gds fast-early fast-check fast-report fast-own fast-handoff fast-congestion

fast-inputs:
	$(MAKE) cr1 $(FAST_CR1)
	$(FLOW) pin-order
	$(ECO) kit-update

fast-synth: fast-inputs
	$(FAST) synth

fast-place: fast-inputs
	$(FAST) place

fast-gds: fast-inputs
	$(FAST) gds THREADS=$(THREADS)

fast-early: fast-place
	$(SIGNOFF) run signoff/ssbd_fast.toml --early $(FAST_DIR)/place/ssbd.def --out $(BUILD)/signoff_fast_early

fast-check: fast-place
	$(FAST) check

fast-report: fast-inputs
	$(FAST) report REPORT_STAGE=$(or $(REPORT_STAGE),final)

# Heat maps by direction of the placement that enters global route, into
# doc/congestion_fast_horizontal.png and doc/congestion_fast_vertical.png.
fast-congestion: fast-inputs
	$(FAST) congestion-map CONGESTION_PNG=doc/congestion_fast

# The project's own scripts on the routed grade, as for ssbd_tall.
fast-own:
	$(MAKE) scan-shift NETLIST=$(FAST_NETLIST) SCAN_DIR=$(BUILD)/scan_fast
	$(MAKE) cr1-sim $(FAST_CR1)
	$(MAKE) cr1-sim NETLIST=$(FAST_NETLIST) $(FAST_CR1)
	$(PYTHON) scripts/check_targets.py --def $(FAST_DIR)/final/ssbd.def --netlist $(FAST_NETLIST) \
		--settings flow/fast_settings.mk --bench $(FAST_DIR)/cr1/sim $(FAST_TARGETS)
	$(MAKE) xcheck XCHECK_NETLIST=$(FAST_NETLIST) XCHECK_DIR=$(BUILD)/xcheck_fast
	$(MAKE) fast-check
	$(MAKE) hold-buffers NETLIST=$(FAST_NETLIST) HOLD_LIST=$(BUILD)/hold_buffers_fast.txt
	$(PYTHON) scripts/check_banned.py --banned $(BUILD)/kit_update/banned.txt $(FAST_NETLIST)
	$(PYTHON) scripts/spare_reach.py --spares $(FAST_DIR)/spares/spares.tsv --def $(FAST_DIR)/final/ssbd.def
	$(MAKE) compare-case

# The constraint variables go to every hand-off step and head the copied
# constraints.
FAST_SDC_VARIABLES := $(shell sed -n 's/^SDC_VARIABLES = //p' flow/fast_settings.mk)

# Passes only if the run comparison refuses a run whose timing table has a
# bad line.
COMPARE_CASE = tests/cases/compare_bad
compare-case:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/compare_runs.py $(foreach name,first second,--name $(name) --run $(COMPARE_CASE)/run \
		--def $(COMPARE_CASE)/ssbd.def --floorplan $(COMPARE_CASE)/ssbd.def --hold $(COMPARE_CASE)/hold_buffers.txt \
		--netlist $(COMPARE_CASE)/ssbd.v) > $(BUILD)/compare_case.log 2>&1; then \
		echo "run comparison passed a bad run"; exit 1; \
	fi
	@grep -q "COMPARE FAIL: .*compare_bad/run/timing/func/SS/sta.tsv line 3 is no slack line" $(BUILD)/compare_case.log || \
		{ cat $(BUILD)/compare_case.log; exit 1; }
	@echo "run comparison rejects the bad run: $$(cat $(BUILD)/compare_case.log)"

fast-handoff: fast-gds
	$(HANDOFF) HANDOFF_FLOW_DIR=$(FAST_DIR) HANDOFF_NAME=ssbd_fast HANDOFF_RULES=$(BUILD)/kit_update/rcx_patterns.rules \
		HANDOFF_SDC_VARIABLES="$(FAST_SDC_VARIABLES)" $(FAST_SDC_VARIABLES)

signoff-fast:
	$(MAKE) fast-gds
	$(SIGNOFF_ONE) run signoff/ssbd_fast.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff_fast
	$(MAKE) fast-own
	$(MAKE) fast-handoff

# CHANGE CR-1
# rtl/ and model/ stay as released, because the base is built from them. The
# change is applied to copies, and its bench runs are the tests/cases/cr1_*
# folders written by the patched model.
CR1 = $(BUILD)/cr1
CR1_PATCHES = eco/cr1/rtl.patch eco/cr1/model.patch
CR1_THREADS ?= 2
CR1_DESIGN_ARGS ?=
CR1_HELD ?=

.PHONY: cr1 cr1-patch cr1-model cr1-sim cr1-sim-case cr1-mutants cr1-coverage

cr1-patch:
	rm -rf $(CR1)/rtl $(CR1)/model
	mkdir -p $(CR1)
	cp -r rtl model $(CR1)/
	rm -rf $(CR1)/model/ssbd_model/__pycache__
	for patch in $(CR1_PATCHES); do patch -d $(CR1) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done

cr1: cr1-patch
	$(PYTHON) scripts/cr1_design.py --rtl $(CR1)/rtl --model $(CR1)/model --out $(CR1)/design.json \
		$(CR1_DESIGN_ARGS) $(if $(CR1_HELD),--held-out $(CR1_HELD))

cr1-model: CR1_PATCHES += eco/held_exponent/model.patch
cr1-model: cr1-patch
	PYTHONPATH=$(CR1)/model $(PYTHON) $(CR1)/model/gen_cases.py --out tests/cases
	PYTHONPATH=$(CR1)/model $(PYTHON) $(CR1)/model/check_model.py --cases tests/cases

# On a netlist the runs start from a random state, with four correlators.
CR1_NETLIST = $(if $(filter command line,$(origin NETLIST)),--netlist $(NETLIST))

# With CR1_HELD, the held-exponent run follows; the target fails if either
# part does.
cr1-sim: cr1
	status=0; \
	$(PYTHON) scripts/run_bench.py --design $(CR1)/design.json --build $(CR1)/sim$(if $(CR1_NETLIST),_netlist) \
		--threads $(CR1_THREADS) $(CR1_NETLIST) || status=1; \
	$(if $(CR1_HELD),$(PYTHON) scripts/run_bench.py --design $(CR1_HELD) --build $(CR1)/sim_held$(if $(CR1_NETLIST),_netlist) \
		--threads $(CR1_THREADS) $(CR1_NETLIST) || status=1;) \
	exit $$status

# Passes only if the CR-1 runs fail on the released RTL exactly where the
# patched model's results differ from the released ones.
cr1-sim-case: cr1
	$(PYTHON) scripts/cr1_case.py --design $(CR1)/design.json --build $(CR1)/sim_case --threads $(CR1_THREADS)

cr1-mutants: cr1
	$(PYTHON) scripts/cr1_mutants.py --design $(CR1)/design.json --build $(CR1)/mutants --threads $(CR1_THREADS)

cr1-coverage: cr1
	$(PYTHON) scripts/cr1_coverage.py --design $(CR1)/design.json --build $(CR1)/coverage --threads $(CR1_THREADS)

# CHANGE CR-2
# Result sequence numbers, on top of CR-1. rtl/, model/ and tb/ stay as
# released, and the change is applied to copies. Its bench runs are the
# tests/cases/cr2_* folders written by the patched model. design.json lists
# the twelve twins of the CR-1 runs on the released bench, and is the one
# that sign-off reads. cr2_sequence sends 65,596 packets to wrap the number,
# against 4,096 commands and results in tb/, so it runs alone from
# design_wrap.json on a copy of the bench with both tables raised.
CR2 = $(BUILD)/cr2
CR2_PATCHES = eco/cr1/rtl.patch eco/cr1/model.patch eco/cr2/rtl.patch eco/cr2/model.patch eco/cr2/bench.patch
CR2_THREADS ?= 2
CR2_DESIGN_ARGS ?=
CR2_DESIGNS = --design $(CR2)/design.json --design $(CR2)/design_wrap.json

.PHONY: cr2 cr2-patch cr2-model cr2-sim cr2-sim-case cr2-mutants cr2-coverage

# The copies are patched aside and moved in at the end, because layout and
# sign-off runs read $(CR2)/rtl while this runs, and a failed patch must
# leave the last good copy in place.
cr2-patch:
	rm -rf $(CR2)/patched
	mkdir -p $(CR2)/patched
	cp -r rtl model tb $(CR2)/patched/
	rm -rf $(CR2)/patched/model/ssbd_model/__pycache__
	for patch in $(CR2_PATCHES); do patch -d $(CR2)/patched -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(CR2)/rtl.old $(CR2)/model.old $(CR2)/tb_wrap.old
	for name in rtl model; do if [ -d $(CR2)/$$name ]; then mv $(CR2)/$$name $(CR2)/$$name.old; fi; \
		mv $(CR2)/patched/$$name $(CR2)/$$name; done
	if [ -d $(CR2)/tb_wrap ]; then mv $(CR2)/tb_wrap $(CR2)/tb_wrap.old; fi
	mv $(CR2)/patched/tb $(CR2)/tb_wrap
	rm -rf $(CR2)/patched $(CR2)/rtl.old $(CR2)/model.old $(CR2)/tb_wrap.old

cr2: cr2-patch
	$(PYTHON) scripts/cr2_design.py --rtl $(CR2)/rtl --model $(CR2)/model --wrap-bench $(CR2)/tb_wrap \
		--out $(CR2)/design.json --wrap-out $(CR2)/design_wrap.json $(CR2_DESIGN_ARGS)

cr2-model: CR2_PATCHES += eco/held_exponent/model.patch
cr2-model: cr2-patch
	PYTHONPATH=$(CR2)/model $(PYTHON) $(CR2)/model/gen_cases.py --out tests/cases
	PYTHONPATH=$(CR2)/model $(PYTHON) $(CR2)/model/check_model.py --cases tests/cases

# On a netlist the runs start from a random state, with four correlators.
CR2_NETLIST = $(if $(filter command line,$(origin NETLIST)),--netlist $(NETLIST))
CR2_SIM = $(CR2)/sim$(if $(CR2_NETLIST),_netlist)

# Both parts run, and the target fails if either does.
cr2-sim: cr2
	status=0; \
	$(PYTHON) scripts/run_bench.py --design $(CR2)/design.json --build $(CR2_SIM) \
		--threads $(CR2_THREADS) $(CR2_NETLIST) || status=1; \
	$(PYTHON) scripts/run_bench.py --design $(CR2)/design_wrap.json --build $(CR2_SIM)_wrap \
		--threads $(CR2_THREADS) $(CR2_NETLIST) || status=1; \
	exit $$status

# Passes only if the CR-2 runs fail on the CR-1 RTL exactly at the results
# that carry a sequence number other than zero, and pass with the numbers
# masked.
cr2-sim-case: cr2
	$(MAKE) --no-print-directory cr1 CR1=$(CR2)/cr1
	$(PYTHON) scripts/cr2_case.py $(CR2_DESIGNS) --base $(CR2)/cr1/design.json --build $(CR2)/sim_case \
		--threads $(CR2_THREADS)

cr2-mutants: cr2
	$(PYTHON) scripts/cr2_mutants.py $(CR2_DESIGNS) --build $(CR2)/mutants --threads $(CR2_THREADS)

cr2-coverage: cr2
	$(PYTHON) scripts/cr2_coverage.py $(CR2_DESIGNS) --build $(CR2)/coverage --threads $(CR2_THREADS)
