include flow/settings.mk

# SOURCE AND OUTPUT
# HANDOFF_FLOW_DIR holds final/ of a routed layout: build/flow for the closed
# design, build/eco for the ECO, build/r04 for the snapshot. The ECO also
# names its scaled extraction rules (HANDOFF_RULES) and the closed design's
# macro views (HANDOFF_VIEW_DIR).
HANDOFF_FLOW_DIR ?= build/flow
HANDOFF_NAME ?= $(DESIGN)
HANDOFF_OUT ?= build/handoff/$(HANDOFF_NAME)
HANDOFF_VIEW_DIR ?= $(HANDOFF_FLOW_DIR)/views
HANDOFF_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_THREADS ?= 3
HANDOFF_PROBE_PORT ?= cand_credit
HANDOFF_PROBE_CLOCK ?= clk
HANDOFF_SDC_VARIABLES ?=
CASE_DIR ?= build/handoff/cases

LAYPNR ?= laypnr
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

FINAL = $(HANDOFF_FLOW_DIR)/final
WORK = $(HANDOFF_OUT)/work
CORNERS = slow typical fast
CORNER_slow = SS
CORNER_typical = TT
CORNER_fast = FF
MODES = func shift

export DESIGN VT_TAGS LIB_DIR MACROS TECH_LEF LEF_DIR PLATFORM_DIR HANDOFF_VIEW_DIR HANDOFF_RULES

COPIES = $(foreach type,odb def gds v,$(HANDOFF_OUT)/$(DESIGN).$(type))
SDCS = $(foreach mode,$(MODES),$(HANDOFF_OUT)/sdc/$(DESIGN)_$(mode).sdc $(HANDOFF_OUT)/sdc/$(DESIGN)_$(mode)_resolved.sdc)
SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_OUT)/spef/$(DESIGN)_$(corner).spef)
LIBS = $(foreach corner,$(CORNERS),$(HANDOFF_OUT)/lib/$(DESIGN)_$(corner).lib)
ABSTRACT = $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/$(DESIGN)_pin_order.csv

# One session at a time keeps to the thread budget.
.NOTPARALLEL:
.PHONY: all check-pins check-liberty pin-order-case liberty-order-case
.DELETE_ON_ERROR:

all: $(COPIES) $(SDCS) $(SPEFS) $(LIBS) $(ABSTRACT) check-pins check-liberty
	@echo "hand-off views of $(FINAL) in $(HANDOFF_OUT)"

# run LOG, COMMAND: a tool run whose log is kept and shown on failure
define run
	@mkdir -p $(WORK) $(@D)
	@echo "$(notdir $@): running, log in $(1)"
	@$(2) > $(1) 2>&1 || { tail -20 $(1); echo "$(notdir $@): failed"; exit 1; }
endef

# FINAL STAGE AS ROUTED
$(HANDOFF_OUT)/$(DESIGN).%: $(FINAL)/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The router's own extraction read 11% more capacitance than the sign-off's
# on r04 (median 1.13 a net), so OpenROAD extracts, from the DEF, as sign-off
# does. The kit has one rule set, so every corner gets the same file.
$(WORK)/$(DESIGN).spef: $(FINAL)/$(DESIGN).def $(HANDOFF_RULES) flow/handoff_extract.tcl
	$(call run,$(WORK)/extract.log,HANDOFF_DEF=$< HANDOFF_SPEF=$@ \
		$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_extract.tcl)

$(SPEFS): $(WORK)/$(DESIGN).spef
	@mkdir -p $(@D)
	ln -f $< $@

# CONSTRAINTS BY MODE
# The files as signed off source the sign-off command's helper, which puts
# each port budget on the mean clock arrival of every corner. The resolved
# copies need no helper. The router's copy of the helper took a register
# 38 ps later than sign-off's at SS (cand_credit's shift hold read -8.5 ps),
# so OpenROAD resolves them, with all three corners loaded.
# A speed grade's constraint variables (HANDOFF_SDC_VARIABLES, NAME=VALUE)
# head its copies, so that they read as signed off without its settings.
$(HANDOFF_OUT)/sdc/$(DESIGN)_%.sdc: flow/constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	{ $(foreach variable,$(HANDOFF_SDC_VARIABLES),echo 'set ::env($(firstword $(subst =, ,$(variable)))) $(lastword $(subst =, ,$(variable)))';) \
		cat $<; } > $@

$(HANDOFF_OUT)/sdc/$(DESIGN)_%_resolved.sdc: flow/constraints/$(DESIGN)_%.sdc $(FINAL)/$(DESIGN).def $(WORK)/$(DESIGN).spef \
		flow/handoff_sdc.tcl
	$(call run,$(WORK)/sdc_$*.log,HANDOFF_DEF=$(FINAL)/$(DESIGN).def HANDOFF_SPEF=$(WORK)/$(DESIGN).spef \
		HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl)

# The views are written without a driving cell on the clock ports, which the
# writer would otherwise count into every arc. Any set_driving_cell line that
# still reaches a clock port stops the build.
$(WORK)/$(DESIGN)_func_view.sdc: flow/constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.tmp
	@if grep -n 'set_driving_cell' $@.tmp | grep -v -- '-no_clocks'; then \
		echo "$@: the set_driving_cell line above may reach a clock port"; rm -f $@.tmp; exit 1; \
	fi
	@mv $@.tmp $@

# LIBERTY BY CORNER
$(HANDOFF_OUT)/lib/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).odb $(WORK)/$(DESIGN).spef $(WORK)/$(DESIGN)_func_view.sdc \
		flow/handoff_timing.tcl
	$(call run,$(WORK)/lib_$*.log,HANDOFF_CORNER=$(CORNER_$*) HANDOFF_CORNER_NAME=$* HANDOFF_ODB=$(FINAL)/$(DESIGN).odb \
		HANDOFF_SPEF=$(WORK)/$(DESIGN).spef HANDOFF_SDC=$(WORK)/$(DESIGN)_func_view.sdc HANDOFF_LIB=$@ \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl)

# ABSTRACT AND PIN ORDER
$(ABSTRACT) &: $(FINAL)/$(DESIGN).odb flow/handoff_abstract.tcl
	$(call run,$(WORK)/abstract.log,HANDOFF_ODB=$< HANDOFF_LEF=$(HANDOFF_OUT)/$(DESIGN).lef \
		HANDOFF_PIN_ORDER=$(HANDOFF_OUT)/$(DESIGN)_pin_order.csv $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_abstract.tcl)

# CHECKS
check-pins: $(ABSTRACT) $(HANDOFF_OUT)/$(DESIGN).def
	@$(PYTHON) scripts/check_pin_order.py --def $(HANDOFF_OUT)/$(DESIGN).def --pin-order $(HANDOFF_OUT)/$(DESIGN)_pin_order.csv \
		--lef $(HANDOFF_OUT)/$(DESIGN).lef --design $(DESIGN) > $(WORK)/check_pins.log 2>&1 || { cat $(WORK)/check_pins.log; exit 1; }
	@tail -1 $(WORK)/check_pins.log

check-liberty: $(LIBS)
	@DESIGN=$(DESIGN) HANDOFF_LIB_DIR=$(HANDOFF_OUT)/lib HANDOFF_WORK=$(WORK) HANDOFF_PROBE_PORT=$(HANDOFF_PROBE_PORT) \
		HANDOFF_PROBE_CLOCK=$(HANDOFF_PROBE_CLOCK) $(STA) -no_splash -exit flow/handoff_check_lib.tcl \
		> $(WORK)/check_liberty.log 2>&1 || { cat $(WORK)/check_liberty.log; exit 1; }
	@cat $(WORK)/check_liberty.log

# BAD CASES
# Each passes only if its check rejects the case for the planted faults.
PIN_CASE = tests/cases/pin_order_bad
pin-order-case:
	@mkdir -p $(CASE_DIR)
	@if $(PYTHON) scripts/check_pin_order.py --def $(PIN_CASE)/layout.def --pin-order $(PIN_CASE)/pin_order.csv \
		--lef $(PIN_CASE)/ssbd.lef > $(CASE_DIR)/pin_order.log 2>&1; then \
		echo "pin order check passed two swapped pins"; exit 1; \
	fi
	@grep -q '^FAIL pin smp_data\[0\]: listed west 3, placed west 2$$' $(CASE_DIR)/pin_order.log && \
		grep -q '^FAIL pin smp_data\[1\]: listed west 2, placed west 3$$' $(CASE_DIR)/pin_order.log && \
		grep -q '^FAIL supply pin VDD has shapes on M8' $(CASE_DIR)/pin_order.log || { cat $(CASE_DIR)/pin_order.log; exit 1; }
	@echo "pin order check rejects the bad case: $$(tail -1 $(CASE_DIR)/pin_order.log)"

LIBERTY_CASE = tests/cases/liberty_order_bad
liberty-order-case:
	@mkdir -p $(CASE_DIR)/liberty
	@if DESIGN=ssbd HANDOFF_LIB_DIR=$(LIBERTY_CASE) HANDOFF_WORK=$(CASE_DIR)/liberty HANDOFF_PROBE_PORT=cand_credit \
		HANDOFF_PROBE_CLOCK=clk $(STA) -no_splash -exit flow/handoff_check_lib.tcl > $(CASE_DIR)/liberty.log 2>&1; then \
		echo "Liberty check passed views out of order"; exit 1; \
	fi
	@grep -q '^FAIL cand_credit max: slow 120.0, typical 90.0, fast 150.0 ps' $(CASE_DIR)/liberty.log || \
		{ cat $(CASE_DIR)/liberty.log; exit 1; }
	@echo "Liberty check rejects the bad case: $$(grep -m1 '^FAIL' $(CASE_DIR)/liberty.log)"
