include flow/meco_settings.mk
include flow/eco_settings.mk

# The closed flow's settings, macro views and stage runner serve here too;
# synthesis of the patched RTL runs in its own folder.
FLOW_DIR := $(ECO_CLOSED)
include tools/flow.mk
.DEFAULT_GOAL := meco

THREADS := $(MECO_THREADS)
CR1_RTL = $(patsubst rtl/%,$(CR1_DIR)/rtl/%,$(RTL_FILES))
CR1_NETLIST = $(CR1_DIR)/synth/$(DESIGN).v
export KIT_UPDATE_DIR THREADS

.PHONY: meco meco-synth meco-synth-eq

# PATCHED RTL
# build/cr1/rtl is written by make cr1 from rtl/ and the change's patch.
$(CR1_DIR)/rtl/%.sv:
	@test -f $@ || { echo "no patched RTL $@: run make cr1 first"; exit 1; }

# SYNTHESIS OF THE PATCHED RTL
# NETLIST is exported with the closed flow's netlist, so it is given here,
# or the patched synthesis would overwrite the closed design's.
meco-synth: $(CR1_RTL)
	@$(MAKE) --no-print-directory -f tools/flow.mk synth FLOW_DIR=$(CR1_DIR) NETLIST=$(CR1_NETLIST) RTL_FILES="$(CR1_RTL)" THREADS=$(THREADS)

# The netlist is written again by the router, as the flow's own proofs do,
# so that the checker reads the same port list as for a layout.
meco-synth-eq: meco-synth
	@NETLIST=$(CR1_NETLIST) STAGE_OUTPUT=$(CR1_DIR)/eq_synth/$(DESIGN).v LOAD_SDC=0 RTL_FILES="$(CR1_RTL)" \
	SYNTH_STAGES=$(CR1_DIR)/synth/stages STAGE_SETTINGS="$(CR1_RTL)" STAGE_FATAL= \
	$(RUN) eqcheck $(CR1_DIR)/eq_synth $(CR1_DIR)/synth/stamp flow/write_netlist.tcl tools/eqcheck.sh -- \
		sh -c '$(LAYPNR) -exit flow/write_netlist.tcl && tools/eqcheck.sh $(CR1_DIR)/eq_synth/$(DESIGN).v $(CR1_DIR)/eq_synth/proof'
	@grep -h "Verdict" $(CR1_DIR)/eq_synth/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-120

# LAYOUT STAGES
# stage NAME, SCRIPT, PREVIOUS STAMP, INPUT, SETTINGS, ENVIRONMENT
define meco_stage
meco-$(1): $(3)
	@$(6) STAGE_INPUT=$(4) STAGE_OUTPUT=$(MECO_DIR)/$(1)/$(DESIGN).odb STAGE_SETTINGS="$(KIT_SETTINGS) $(5)" \
	$(RUN) $(1) $(MECO_DIR)/$(1) $(if $(filter meco-%,$(3)),$(MECO_DIR)/$(patsubst meco-%,%,$(3))/stamp,$(MECO_START)/final/stamp) \
		flow/$(2).tcl flow/eco_procs.tcl $(LAYOUT_INPUTS) $(7) -- \
		$(LAYPNR) -threads $(THREADS) -exit flow/$(2).tcl
endef

# The router keeps the rerouted nets low by a command of its own.
MECO_ROUTE_HOOK = tools/meco_route_hook.tcl
export MECO_PATCH MECO_TOP_LAYER MECO_ROUTE_HOOK
$(eval $(call meco_stage,patch,meco_patch,$(MECO_START)/final/stamp,$(MECO_START)/final/$(DESIGN).odb,$(MIN_ROUTING_LAYER) $(MECO_TOP_LAYER) $(ROUTE_TIME_LIMIT),LOAD_CORNERS="slow fast",$(MECO_PATCH) $(MECO_ROUTE_HOOK)))
$(eval $(call meco_stage,final,eco_final,meco-patch,$(MECO_DIR)/patch/$(DESIGN).odb,$(FILL_CELLS),LOAD_CORNERS="slow fast"))

# GDS
meco-gds: meco-final
	@STAGE_SETTINGS="$(GDS_FILES) $(GDS_ALLOW_EMPTY)" \
	$(RUN) gds $(MECO_DIR)/gds $(MECO_DIR)/final/stamp flow/gds_merge.py -- \
		$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(MECO_DIR)/final/$(DESIGN).def -rd lefs="$(GDS_LEFS)" \
		-rd gds="$(GDS_FILES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(GDS_ALLOW_EMPTY)" \
		-rd out=$(MECO_DIR)/final/$(DESIGN).gds

meco: meco-synth-eq meco-gds meco-check meco-paths

# WORST PATHS THROUGH THE CHANGE
meco-paths: meco-final
	@LOAD_CORNERS="slow fast" STAGE_INPUT=$(MECO_DIR)/final/$(DESIGN).odb \
		$(LAYPNR) -threads $(THREADS) -exit flow/meco_paths.tcl > $(MECO_DIR)/final/paths.rpt 2>&1 || \
		{ tail -20 $(MECO_DIR)/final/paths.rpt; exit 1; }
	@grep "^mode" $(MECO_DIR)/final/paths.rpt

# EQUIVALENCE OF THE CHANGED LAYOUT
# The final netlist against the patched RTL, in functional mode as for the
# closed design. The checker ended this proof with no answer after 16
# minutes (exit 2: no relation found between the registers), so make meco
# leaves it out and the final netlist rests on sign-off's equiv against the
# patched synthesis, which meco-synth-eq proves equal to the patched RTL.
# make meco-eq runs it alone, and fails unless it is proved.
meco-eq: meco-final meco-synth
	@RTL_FILES="$(CR1_RTL)" SYNTH_STAGES=$(CR1_DIR)/synth/stages STAGE_SETTINGS="$(CR1_RTL)" STAGE_FATAL= \
	$(RUN) eqcheck $(MECO_DIR)/eq_final $(MECO_DIR)/final/stamp $(CR1_DIR)/synth/stamp tools/eqcheck.sh -- \
		tools/eqcheck.sh $(MECO_DIR)/final/$(DESIGN).v $(MECO_DIR)/eq_final/proof
	@grep -h "Verdict" $(MECO_DIR)/eq_final/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-120

# OWN CHECKS
# No banned instance, and a change in metal alone: every cell in its place,
# the top grid's layers as they were, no net rerouted that the patch did
# not touch, and the layers that the change touched.
meco-check: meco-final
	$(PYTHON) scripts/check_banned.py --banned $(KIT_UPDATE_DIR)/banned.txt $(MECO_DIR)/final/$(DESIGN).v
	$(PYTHON) scripts/check_metal_change.py --start $(MECO_START)/final/$(DESIGN).def --final $(MECO_DIR)/final/$(DESIGN).def \
		--lef $(TECH_LEF) --held $(MECO_HELD_LAYERS) --nets $(MECO_DIR)/patch/touched.txt > $(MECO_DIR)/final/layers.txt \
		|| { cat $(MECO_DIR)/final/layers.txt; exit 1; }
	@cat $(MECO_DIR)/final/layers.txt

# Passes only if the check rejects a small layout with a moved cell, a
# changed M8 strap and a rerouted net that the patch did not name.
meco-check-case:
	@mkdir -p $(MECO_DIR)
	@if $(PYTHON) scripts/check_metal_change.py --start tests/cases/metal_change_bad/start.def \
		--final tests/cases/metal_change_bad/final.def --lef $(TECH_LEF) --held $(MECO_HELD_LAYERS) \
		--nets tests/cases/metal_change_bad/touched.txt > $(MECO_DIR)/check_case.log; then \
		echo "metal change check passed a bad layout"; exit 1; fi
	@grep -q "^FAIL cell u_b" $(MECO_DIR)/check_case.log || { cat $(MECO_DIR)/check_case.log; exit 1; }
	@grep -q "^FAIL held layer M8" $(MECO_DIR)/check_case.log || { cat $(MECO_DIR)/check_case.log; exit 1; }
	@grep -q "^FAIL .* nets that the patch did not touch were rerouted: res_valid" $(MECO_DIR)/check_case.log || { cat $(MECO_DIR)/check_case.log; exit 1; }
	@echo "metal change check rejects the bad layout: $$(tail -1 $(MECO_DIR)/check_case.log)"
