include flow/feco_settings.mk
include flow/eco_settings.mk

# The closed flow's settings, macro views and stage runner serve here too;
# synthesis of the patched RTL runs in its own folder.
FLOW_DIR := $(ECO_CLOSED)
include tools/flow.mk
.DEFAULT_GOAL := feco

THREADS := $(FECO_THREADS)
CR2_RTL = $(patsubst rtl/%,$(CR2_DIR)/rtl/%,$(RTL_FILES))
CR2_NETLIST = $(CR2_DIR)/synth/$(DESIGN).v
FECO_EDITS = $(FECO_DIR)/derive/edits.txt
FECO_TOUCHED = $(FECO_DIR)/patch/touched.txt
FECO_LIBERTY = $(LIB_DIR)/*_SS_nldm_*.lib* $(VIEW_DIR)/*.lib
export KIT_UPDATE_DIR THREADS FECO_EDITS FECO_TOUCHED FECO_REGION_MARGIN FECO_HOLD_MARGIN FECO_SETUP_MARGIN

.PHONY: feco feco-synth feco-synth-eq feco-derive feco-gds feco-check feco-paths feco-eq

# PATCHED RTL
$(CR2_DIR)/rtl/%.sv:
	@test -f $@ || { echo "no patched RTL $@: run make cr2 first"; exit 1; }

# SYNTHESIS OF THE PATCHED RTL
feco-synth: $(CR2_RTL)
	@$(MAKE) --no-print-directory -f tools/flow.mk synth FLOW_DIR=$(CR2_DIR) NETLIST=$(CR2_NETLIST) RTL_FILES="$(CR2_RTL)" THREADS=$(THREADS)

feco-synth-eq: feco-synth
	@NETLIST=$(CR2_NETLIST) STAGE_OUTPUT=$(CR2_DIR)/eq_synth/$(DESIGN).v LOAD_SDC=0 RTL_FILES="$(CR2_RTL)" \
	SYNTH_STAGES=$(CR2_DIR)/synth/stages STAGE_SETTINGS="$(CR2_RTL)" STAGE_FATAL= \
	$(RUN) eqcheck $(CR2_DIR)/eq_synth $(CR2_DIR)/synth/stamp flow/write_netlist.tcl tools/eqcheck.sh -- \
		sh -c '$(LAYPNR) -exit flow/write_netlist.tcl && tools/eqcheck.sh $(CR2_DIR)/eq_synth/$(DESIGN).v $(CR2_DIR)/eq_synth/proof'
	@grep -h "Verdict" $(CR2_DIR)/eq_synth/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-120

# DERIVED EDITS
# The registers of the patched synthesis are matched with the start's by
# name, the logic that differs is copied as edits, and the logic that the
# changed registers leave is removed.
feco-derive: feco-synth
	@STAGE_SETTINGS="$(FECO_LIBERTY)" $(RUN) derive $(FECO_DIR)/derive $(CR2_DIR)/synth/stamp $(FECO_START)/final/stamp \
		scripts/eco_derive.py -- \
		$(PYTHON) scripts/eco_derive.py derive --new $(CR2_NETLIST) --layout $(FECO_START)/final/$(DESIGN).v \
		--liberty $(FECO_LIBERTY) --edits $(FECO_EDITS) --summary $(FECO_DIR)/derive/summary.json
	@tail -2 $(FECO_DIR)/derive/derive.log

# LAYOUT STAGES
# stage NAME, SCRIPT, PREVIOUS STAMP, INPUT, SETTINGS, ENVIRONMENT, INPUTS
define feco_stage
feco-$(1): $(3)
	@$(6) STAGE_INPUT=$(4) STAGE_OUTPUT=$(FECO_DIR)/$(1)/$(DESIGN).odb STAGE_SETTINGS="$(KIT_SETTINGS) $(5)" \
	$(RUN) $(1) $(FECO_DIR)/$(1) $(if $(filter feco-derive,$(3)),$(FECO_DIR)/derive/stamp,$(FECO_DIR)/$(patsubst feco-%,%,$(3))/stamp) \
		flow/$(2).tcl flow/eco_procs.tcl $(LAYOUT_INPUTS) $(7) -- \
		$(LAYPNR) -threads $(THREADS) -exit flow/$(2).tcl
endef

$(eval $(call feco_stage,patch,feco_patch,feco-derive,$(FECO_START)/final/$(DESIGN).odb,$(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_TIME_LIMIT) $(FECO_REGION_MARGIN),LOAD_CORNERS="slow fast",$(FECO_START)/final/stamp))
$(eval $(call feco_stage,repair,feco_repair,feco-patch,$(FECO_DIR)/patch/$(DESIGN).odb,$(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_TIME_LIMIT) $(FECO_HOLD_MARGIN) $(FECO_SETUP_MARGIN) $(CTS_WIRE_LAYER),LOAD_CORNERS="slow fast",$(FECO_DIR)/patch/touched.txt $(FECO_DIR)/patch/placed.txt))
$(eval $(call feco_stage,final,eco_final,feco-repair,$(FECO_DIR)/repair/$(DESIGN).odb,$(FILL_CELLS),LOAD_CORNERS="slow fast"))

# GDS
feco-gds: feco-final
	@STAGE_SETTINGS="$(GDS_FILES) $(GDS_ALLOW_EMPTY)" \
	$(RUN) gds $(FECO_DIR)/gds $(FECO_DIR)/final/stamp flow/gds_merge.py -- \
		$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FECO_DIR)/final/$(DESIGN).def -rd lefs="$(GDS_LEFS)" \
		-rd gds="$(GDS_FILES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(GDS_ALLOW_EMPTY)" \
		-rd out=$(FECO_DIR)/final/$(DESIGN).gds

feco: feco-synth-eq feco-gds feco-check

# OWN CHECKS
feco-check: feco-final
	$(PYTHON) scripts/check_banned.py --banned $(KIT_UPDATE_DIR)/banned.txt $(FECO_DIR)/final/$(DESIGN).v

# EQUIVALENCE OF THE CHANGED LAYOUT
# The final netlist against the patched RTL, in functional mode.
feco-eq: feco-final feco-synth
	@RTL_FILES="$(CR2_RTL)" SYNTH_STAGES=$(CR2_DIR)/synth/stages STAGE_SETTINGS="$(CR2_RTL)" STAGE_FATAL= \
	$(RUN) eqcheck $(FECO_DIR)/eq_final $(FECO_DIR)/final/stamp $(CR2_DIR)/synth/stamp tools/eqcheck.sh -- \
		tools/eqcheck.sh $(FECO_DIR)/final/$(DESIGN).v $(FECO_DIR)/eq_final/proof
	@grep -h "Verdict" $(FECO_DIR)/eq_final/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-120

# REGION PICTURE
# The start's cells around the change, with fill and decap, and the boxes of
# the change's region, into doc/feco_region.png; FECO_PICTURE_DEF= draws the
# changed layout instead.
FECO_PICTURE_DEF ?= $(FECO_START)/final/$(DESIGN).def
FECO_PICTURE_PNG ?= doc/feco_region.png
.PHONY: feco-picture
feco-picture: feco-patch
	@PICTURE_DEF=$(FECO_PICTURE_DEF) PICTURE_REGION=$(FECO_DIR)/patch/region.txt PICTURE_PNG=$(FECO_PICTURE_PNG) \
		PICTURE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/feco_picture.tcl > $(FECO_DIR)/picture.log 2>&1 || { tail -5 $(FECO_DIR)/picture.log; exit 1; }
	@test -f $(FECO_PICTURE_PNG) || { tail -5 $(FECO_DIR)/picture.log; exit 1; }
