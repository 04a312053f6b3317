include flow/eco_settings.mk

# The flow's settings, macro views and stage runner are those of the closed
# flow folder; its stage rules are not used here.
FLOW_DIR := $(ECO_CLOSED)
include tools/flow.mk
.DEFAULT_GOAL := eco

THREADS := $(ECO_THREADS)
export KIT_UPDATE_DIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN THREADS

.PHONY: kit-update kit-update-case eco eco-swap eco-repair eco-fill eco-route eco-final eco-gds eco-check eco-check-case

# KIT UPDATE
kit-update:
	@STAGE_SETTINGS="$(PLATFORM_DIR) $(VT_TAGS)" $(RUN) kit_update $(KIT_UPDATE_DIR) scripts/kit_update.py -- \
		$(PYTHON) scripts/kit_update.py derive --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR) --vt $(VT_TAGS)
	@sed -n '/^Banned/,/families$$/p' $(KIT_UPDATE_DIR)/summary.txt

# Passes only if the self-check rejects each bad case: the derived files
# with one layer set back to the kit's capacitance, and with a banned cell
# left in the restricted Liberty.
KIT_CASES = kit_update_bad_layer kit_update_bad_cell
kit-update-case: kit-update
	@for case in $(KIT_CASES); do \
		rm -rf build/$$case && cp -r $(KIT_UPDATE_DIR) build/$$case && \
		for file in $$(cd tests/cases/$$case && find . -type f); do cat tests/cases/$$case/$$file >> build/$$case/$$file; done; \
		if $(PYTHON) scripts/kit_update.py check --platform $(PLATFORM_DIR) --out build/$$case --vt $(VT_TAGS) > build/$$case.log; then \
			echo "kit update check passed $$case"; exit 1; \
		fi; \
		grep -m1 '^FAIL' build/$$case.log | sed "s/^/$$case: /"; \
	done

# ECO STAGES
# stage NAME, SCRIPT, PREVIOUS STAMP, INPUT, SETTINGS, ENVIRONMENT
define eco_stage
eco-$(1): $(if $(filter kit,$(3)),kit-update,eco-$(3))
	@$(6) STAGE_INPUT=$(4) STAGE_OUTPUT=$(ECO_DIR)/$(1)/$(DESIGN).odb STAGE_SETTINGS="$(KIT_SETTINGS) $(5)" \
	$(RUN) $(1) $(ECO_DIR)/$(1) $(if $(filter kit,$(3)),$(KIT_UPDATE_DIR)/stamp $(ECO_CLOSED)/final/stamp,$(ECO_DIR)/$(3)/stamp) \
		flow/$(2).tcl flow/eco_procs.tcl $(LAYOUT_INPUTS) -- \
		$(LAYPNR) -threads $(THREADS) -exit flow/$(2).tcl
endef

$(eval $(call eco_stage,swap,eco_swap,kit,$(ECO_CLOSED)/final/$(DESIGN).odb,$(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_TIME_LIMIT),LOAD_SDC=0))
$(eval $(call eco_stage,repair,eco_repair,swap,$(ECO_DIR)/swap/$(DESIGN).odb,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLEW_MARGIN) $(CTS_WIRE_LAYER) $(REPAIR_DESIGN_OPTIONS),LOAD_CORNERS="slow fast"))
$(eval $(call eco_stage,fill,fill,repair,$(ECO_DIR)/repair/$(DESIGN).odb,$(FILL_CELLS)))
$(eval $(call eco_stage,route,eco_route,fill,$(ECO_DIR)/fill/$(DESIGN).odb,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_TIME_LIMIT),LOAD_CORNERS="slow fast"))
$(eval $(call eco_stage,final,eco_final,route,$(ECO_DIR)/route/$(DESIGN).odb,$(FILL_CELLS),LOAD_CORNERS="slow fast"))

# GDS
eco-gds: eco-final
	@STAGE_SETTINGS="$(GDS_FILES) $(GDS_ALLOW_EMPTY)" \
	$(RUN) gds $(ECO_DIR)/gds $(ECO_DIR)/final/stamp flow/gds_merge.py -- \
		$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO_DIR)/final/$(DESIGN).def -rd lefs="$(GDS_LEFS)" \
		-rd gds="$(GDS_FILES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(GDS_ALLOW_EMPTY)" \
		-rd out=$(ECO_DIR)/final/$(DESIGN).gds

eco: eco-gds

# OWN CHECKS
# Banned instances in the final netlist, and the share of the closed
# layout's cells that the ECO changed.
eco-check: eco-final
	$(PYTHON) scripts/check_banned.py --banned $(KIT_UPDATE_DIR)/banned.txt $(ECO_DIR)/final/$(DESIGN).v
	$(PYTHON) scripts/check_changes.py --closed $(ECO_CLOSED)/final/$(DESIGN).def --eco $(ECO_DIR)/final/$(DESIGN).def \
		--macros $(MACROS)

# Passes only if each check rejects its bad case.
eco-check-case: kit-update
	@if $(PYTHON) scripts/check_banned.py --banned $(KIT_UPDATE_DIR)/banned.txt tests/cases/banned_bad/ssbd.v \
		> build/banned_case.log; then echo "banned-cell check passed a banned instance"; exit 1; fi
	@echo "banned-cell check rejects the bad netlist: $$(tail -1 build/banned_case.log)"
	@if $(PYTHON) scripts/check_changes.py --closed tests/cases/changes_bad/closed.def --eco tests/cases/changes_bad/eco.def \
		--macros $(MACROS) > build/changes_case.log; then echo "changes check passed a layout changed too far"; exit 1; fi
	@echo "changes check rejects the bad layout: $$(tail -1 build/changes_case.log)"
