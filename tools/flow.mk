SETTINGS ?= flow/settings.mk
include $(SETTINGS)

FLOW_DIR ?= build/flow
VIEW_DIR ?= $(FLOW_DIR)/views
NETLIST ?= $(FLOW_DIR)/synth/$(DESIGN).v
GATESYN ?= gatesyn
LAYPNR ?= laypnr
PYTHON ?= python3
RUN = tools/run_stage.sh

export DESIGN RTL_FILES UNITS SDC_FUNC SDC_SHIFT THREADS PLATFORM_DIR LIB_DIR LEF_DIR TECH_LEF VT_TAGS MACROS SITE TAP_CELL \
	DONT_USE_CELLS RC_FILE RCX_RULES MACRO_ROWS PIN_ORDER SYNTH_EFFORT CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
	MACRO_HALO CAPTURE_CHANNEL FFT_CHANNEL TONE_CHANNEL COMBINER_CHANNEL TRANSFORM_CHANNEL MACRO_ROW_GAP GROUP_GAP \
	PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PIN_CORNER_AVOIDANCE TAP_DISTANCE RAIL_WIDTH \
	M5_STRAP_WIDTH M5_STRAP_PITCH M6_STRAP_WIDTH M8_STRAP_WIDTH M8_STRAP_PITCH M9_STRAP_WIDTH M9_STRAP_PITCH \
	M6_M8_CUT_PITCH M7_SPLIT_PITCH M8_M9_CUT_PITCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED SCAN_CHAINS_CORE \
	SPARE_COLUMNS SPARE_ROWS SPARE_MIN_FILL SPARE_UNITS SPARE_GROUP_WIDTH SPARE_TIE SPARE_MIX \
	SETUP_MARGIN VIEW_DIR NETLIST CTS_WIRE_LAYER CTS_BUFFER CTS_LEAF_BUFFER CTS_MAX_SKEW CTS_PIN_REGISTERS CTS_PIN_LATENCY \
	CTS_CREDIT_REGISTERS CTS_CREDIT_LATENCY CTS_CREDIT_BUFFER \
	CTS_SETUP_MARGIN HOLD_MARGIN HOLD_PAD_REGISTERS HOLD_PAD_BUFFERS SLEW_MARGIN PORT_BUFFER ROUTING_ADJUSTMENT CLOCK_ROUTING_LAYERS ROUTE_SETUP_MARGIN REPAIR_SKIP_OUTPUTS REPAIR_SKIP_DRIVER ROUTE_TIME_LIMIT FILL_CELLS

# The layout tool's repair_design leaves nets behind ports under case
# analysis (scan_en) alone unless it is given -case_ports. The layout
# scripts pass REPAIR_DESIGN_OPTIONS to every repair_design call.
REPAIR_DESIGN_OPTIONS = -case_ports
export REPAIR_DESIGN_OPTIONS

# The constraints' variables (SDC_VARIABLES, exported by a speed grade's
# settings) count among every stage's settings.
KIT_SETTINGS = $(PLATFORM_DIR) $(VT_TAGS) $(MACROS) $(DONT_USE_CELLS) $(SITE) $(SDC_VARIABLES)

# Warnings that fail a layout stage: objects not found, exceptions that match
# nothing, unconstrained endpoints or inputs, and supplies left unconnected.
STAGE_FATAL = \[WARNING STA-036[0-9]\]|\[WARNING STA-047[0-9]\]|unconstrained endpoints|missing set_input_delay|PSM-0039|PSM-9098|PDN-0179
export STAGE_FATAL
LAYOUT_INPUTS = flow/load.tcl $(SDC_FUNC) $(VIEW_DIR)/stamp $(RC_FILE)

.PHONY: views synth floorplan macros pins grid scan gplace spares stitch place cts cts_repair groute fill route final gds timing all
all: place

# MACRO VIEWS
views:
	@STAGE_SETTINGS="$(LIB_DIR) $(MACROS)" $(RUN) views $(VIEW_DIR) flow/macro_views.py -- \
		$(PYTHON) flow/macro_views.py --lib-dir $(LIB_DIR) --out $(VIEW_DIR) $(MACROS)

# SYNTHESIS
SYNTH_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
	$(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)VT_SS_nldm_$(word 2,$(subst _, ,$(group))).lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_STAGES = $(FLOW_DIR)/synth/stages
export SYNTH_LIBS MACRO_LIBS SYNTH_STAGES DMRS_CORRELATORS
synth: views
	@STAGE_SETTINGS="$(KIT_SETTINGS) $(SYNTH_EFFORT) $(DMRS_CORRELATORS) $(UNITS)" \
	SYNTH_DEFINES="SSBD_DMRS_CORRELATORS=$(DMRS_CORRELATORS)" SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$(NETLIST) SYNTH_UNITS="$(UNITS)" \
	$(RUN) synth $(FLOW_DIR)/synth $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl -- \
		sh -c '$(GATESYN) tools/synth.tcl && $(PYTHON) flow/cell_report.py $(NETLIST) --macros $(MACROS) --slvt-max $(SLVT_MAX_PCT)'
	@sed -n '/^unit/,$$p' $(FLOW_DIR)/synth/synth.log

# LAYOUT STAGES
# stage NAME, SCRIPT, PREVIOUS, INPUT, SETTINGS, ENVIRONMENT, OTHER INPUTS
define stage
$(1): $(3)
	@$(6) STAGE_INPUT=$(4) STAGE_OUTPUT=$(FLOW_DIR)/$(1)/$(DESIGN).odb STAGE_SETTINGS="$(KIT_SETTINGS) $(5)" \
	$(RUN) $(1) $(FLOW_DIR)/$(1) $(FLOW_DIR)/$(3)/stamp flow/$(2).tcl $(LAYOUT_INPUTS) $(7) -- \
		$(LAYPNR) -threads $(THREADS) -exit flow/$(2).tcl
endef

$(eval $(call stage,floorplan,floorplan,synth,$(NETLIST),$(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))
$(eval $(call stage,macros,macros,floorplan,$(FLOW_DIR)/floorplan/$(DESIGN).odb,$(MACRO_HALO) $(CAPTURE_CHANNEL) $(FFT_CHANNEL) $(TONE_CHANNEL) $(COMBINER_CHANNEL) $(TRANSFORM_CHANNEL) $(MACRO_ROW_GAP) $(GROUP_GAP) $(MACRO_ROWS)))
$(eval $(call stage,pins,pins,macros,$(FLOW_DIR)/macros/$(DESIGN).odb,$(PIN_LAYERS_HORIZONTAL) $(PIN_LAYERS_VERTICAL) $(PIN_CORNER_AVOIDANCE) $(PIN_ORDER),,$(PIN_ORDER)))
$(eval $(call stage,grid,grid,pins,$(FLOW_DIR)/pins/$(DESIGN).odb,$(TAP_DISTANCE) $(MACRO_HALO) $(RAIL_WIDTH) $(M5_STRAP_WIDTH) $(M5_STRAP_PITCH) $(M6_STRAP_WIDTH) $(M8_STRAP_WIDTH) $(M8_STRAP_PITCH) $(M9_STRAP_WIDTH) $(M9_STRAP_PITCH) $(M6_M8_CUT_PITCH) $(M7_SPLIT_PITCH) $(M8_M9_CUT_PITCH)))
$(eval $(call stage,scan,scan_swap,grid,$(FLOW_DIR)/grid/$(DESIGN).odb,,LOAD_SDC=0))
$(eval $(call stage,gplace,global_place,scan,$(FLOW_DIR)/scan/$(DESIGN).odb,$(PLACE_DENSITY) $(PLACE_SEED)))
$(eval $(call stage,spares,spares,gplace,$(FLOW_DIR)/gplace/$(DESIGN).odb,$(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_MIN_FILL) $(SPARE_UNITS) $(SPARE_GROUP_WIDTH) $(SPARE_TIE) $(SPARE_MIX),LOAD_SDC=0))
$(eval $(call stage,stitch,stitch,spares,$(FLOW_DIR)/spares/$(DESIGN).odb,$(SCAN_CHAINS_CORE),LOAD_SDC=0))
$(eval $(call stage,place,repair,stitch,$(FLOW_DIR)/stitch/$(DESIGN).odb,$(SETUP_MARGIN) $(REPAIR_DESIGN_OPTIONS),LOAD_CORNERS="slow fast"))
$(eval $(call stage,cts,clock_tree,place,$(FLOW_DIR)/place/$(DESIGN).odb,$(CTS_WIRE_LAYER) $(CTS_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_MAX_SKEW) $(CTS_PIN_REGISTERS) $(CTS_PIN_LATENCY) $(CTS_CREDIT_REGISTERS) $(CTS_CREDIT_LATENCY) $(CTS_CREDIT_BUFFER),LOAD_CORNERS="slow fast"))
$(eval $(call stage,cts_repair,clock_repair,cts,$(FLOW_DIR)/cts/$(DESIGN).odb,$(CTS_WIRE_LAYER) $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_PAD_REGISTERS) $(HOLD_PAD_BUFFERS) $(SLEW_MARGIN) $(PORT_BUFFER) $(REPAIR_SKIP_OUTPUTS) $(REPAIR_SKIP_DRIVER) $(REPAIR_DESIGN_OPTIONS),LOAD_CORNERS="slow fast"))
$(eval $(call stage,groute,global_route,cts_repair,$(FLOW_DIR)/cts_repair/$(DESIGN).odb,$(CTS_WIRE_LAYER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(CLOCK_ROUTING_LAYERS) $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(REPAIR_SKIP_OUTPUTS) $(REPAIR_SKIP_DRIVER) $(REPAIR_DESIGN_OPTIONS),LOAD_CORNERS="slow fast"))
$(eval $(call stage,fill,fill,groute,$(FLOW_DIR)/groute/$(DESIGN).odb,$(FILL_CELLS)))
$(eval $(call stage,route,detail_route,fill,$(FLOW_DIR)/fill/$(DESIGN).odb,$(CTS_WIRE_LAYER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_TIME_LIMIT),LOAD_CORNERS="slow fast"))
$(eval $(call stage,final,final,route,$(FLOW_DIR)/route/$(DESIGN).odb,$(FILL_CELLS) $(RCX_RULES),LOAD_CORNERS="slow fast",$(RCX_RULES)))

# PIN ORDER
# The pins stage's order by edge, which a derivative keeps.
.PHONY: pin-order
pin-order: pins
	@STAGE_INPUT=$(FLOW_DIR)/pins/$(DESIGN).odb STAGE_OUTPUT=$(FLOW_DIR)/pins/pin_order.csv STAGE_SETTINGS= STAGE_FATAL= \
	$(RUN) pin_order $(FLOW_DIR)/pin_order $(FLOW_DIR)/pins/stamp flow/base_pin_order.tcl flow/pin_order.tcl -- \
		$(LAYPNR) -exit flow/base_pin_order.tcl

# GDS MERGE
# KLayout streams the final DEF with the kit's cell layouts and the
# platform's layer map.
KLAYOUT ?= klayout
GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(TECH_LEF) $(foreach vt,$(VT_TAGS),$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
	$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
gds: final
	@STAGE_SETTINGS="$(GDS_FILES) $(GDS_ALLOW_EMPTY)" \
	$(RUN) gds $(FLOW_DIR)/gds $(FLOW_DIR)/final/stamp flow/gds_merge.py -- \
		$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/final/$(DESIGN).def -rd lefs="$(GDS_LEFS)" \
		-rd gds="$(GDS_FILES)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(GDS_ALLOW_EMPTY)" \
		-rd out=$(FLOW_DIR)/final/$(DESIGN).gds

# TIMING BY MODE
timing: place
	@for mode in func shift; do \
		MODE=$$mode STAGE_INPUT=$(FLOW_DIR)/place/$(DESIGN).odb $(LAYPNR) -threads $(THREADS) -exit flow/report_timing.tcl \
			> $(FLOW_DIR)/place/timing_$$mode.rpt 2>&1 || exit 1; \
		echo "$$mode: $(FLOW_DIR)/place/timing_$$mode.rpt"; \
		grep -E '^(worst slack|tns)' $(FLOW_DIR)/place/timing_$$mode.rpt; \
	done

# STAGE REPORT
# Slack by mode and corner, clock latency and skew, and cells of any layout
# stage: REPORT_STAGE=final by default.
REPORT_STAGE ?= final
.PHONY: report
report: $(REPORT_STAGE)
	@for mode in func shift; do \
		MODE=$$mode REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=flow/constraints/$(DESIGN)_$$mode.sdc LOAD_CORNERS="slow fast" \
		STAGE_INPUT=$(FLOW_DIR)/$(REPORT_STAGE)/$(DESIGN).odb $(LAYPNR) -threads $(THREADS) -exit flow/report_stage.tcl \
			> $(FLOW_DIR)/$(REPORT_STAGE)/report_$$mode.rpt 2>&1 || exit 1; \
		grep -E '^(stage|slow|fast|tns|cells)' $(FLOW_DIR)/$(REPORT_STAGE)/report_$$mode.rpt; \
	done

# PICTURE
# PICTURE_STAGE=final draws the routed layout, without the top grid, at
# 0.5 um a pixel.
OPENROAD ?= openroad
PICTURE_STAGE ?= place
PICTURE_SCRIPT = $(if $(filter final,$(PICTURE_STAGE)),flow/picture_routed.tcl,flow/picture.tcl)
PICTURE_RESOLUTION ?= 0.5
.PHONY: picture
picture: $(PICTURE_STAGE)
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(DESIGN).def PICTURE_PNG=$(FLOW_DIR)/$(PICTURE_STAGE)/$(DESIGN).png \
		PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) > $(FLOW_DIR)/$(PICTURE_STAGE)/picture.log 2>&1

# PLACEMENT PICTURE
# Cells by unit, the macros with their keep-outs, and the pins of a layout's
# final DEF, without routing, at 0.35 um a pixel.
PLACEMENT_DEF ?= $(FLOW_DIR)/final/$(DESIGN).def
PLACEMENT_PNG ?= doc/placement.png
.PHONY: picture-placement
picture-placement:
	@test -f $(PLACEMENT_DEF) || { echo "no layout $(PLACEMENT_DEF)"; exit 1; }
	@mkdir -p $(FLOW_DIR)
	PICTURE_DEF=$(PLACEMENT_DEF) PICTURE_PNG=$(PLACEMENT_PNG) PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/picture_placement.tcl > $(FLOW_DIR)/picture_placement.log 2>&1
	@test -f $(PLACEMENT_PNG) || { tail -5 $(FLOW_DIR)/picture_placement.log; exit 1; }

# CONGESTION MAP
# laypnr's global router reports overflowing edges only and draws no
# picture, so openroad routes the DEF that enters the global route stage
# again, on the same layers and adjustment, and draws its heat maps by
# direction; the summary reads its table and the maps. The pictures go to
# CONGESTION_PNG_horizontal.png and _vertical.png when CONGESTION_PNG is set.
CONGESTION_DIR ?= $(FLOW_DIR)/congestion
CONGESTION_PNG ?=
.PHONY: congestion-map
congestion-map: cts_repair
	@rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	@CONGESTION_DEF=$(FLOW_DIR)/cts_repair/$(DESIGN).def CONGESTION_DIR=$(CONGESTION_DIR) CONGESTION_THREADS=$(THREADS) \
		CONGESTION_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/congestion_map.tcl > $(CONGESTION_DIR)/congestion.log 2>&1 \
		|| { tail -5 $(CONGESTION_DIR)/congestion.log; exit 1; }
	@if grep -n 'ERROR' $(CONGESTION_DIR)/congestion.log; then exit 1; fi
	$(PYTHON) scripts/congestion_summary.py $(CONGESTION_DIR) --log $(CONGESTION_DIR)/congestion.log > $(CONGESTION_DIR)/summary.txt
	@cat $(CONGESTION_DIR)/summary.txt
	@if [ -n "$(CONGESTION_PNG)" ]; then \
		cp $(CONGESTION_DIR)/horizontal.png $(CONGESTION_PNG)_horizontal.png && \
		cp $(CONGESTION_DIR)/vertical.png $(CONGESTION_PNG)_vertical.png; fi

# EQUIVALENCE
# Proves the netlist of a layout stage, global placement by default, equal to the RTL.
EQ_STAGE ?= gplace
.PHONY: eqcheck equivalence
equivalence: eqcheck
eqcheck: $(EQ_STAGE)
	@STAGE_INPUT=$(FLOW_DIR)/$(EQ_STAGE)/$(DESIGN).odb STAGE_OUTPUT=$(FLOW_DIR)/eq_$(EQ_STAGE)/$(DESIGN).v LOAD_SDC=0 \
	STAGE_SETTINGS="$(EQ_STAGE)" STAGE_FATAL= \
	$(RUN) eqcheck $(FLOW_DIR)/eq_$(EQ_STAGE) $(FLOW_DIR)/$(EQ_STAGE)/stamp flow/write_netlist.tcl tools/eqcheck.sh -- \
		sh -c '$(LAYPNR) -exit flow/write_netlist.tcl && tools/eqcheck.sh $(FLOW_DIR)/eq_$(EQ_STAGE)/$(DESIGN).v $(FLOW_DIR)/eq_$(EQ_STAGE)/proof'
	@grep -h "Verdict" $(FLOW_DIR)/eq_$(EQ_STAGE)/eqcheck.log | sed 's/.*Verdict/Verdict/' | cut -c1-120

# FLOORPLAN CHECK
# check-case passes only if the check rejects the small bad layout.
.PHONY: check check-case
check: place
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --lef-dir $(LEF_DIR) \
		--floorplan $(FLOW_DIR)/floorplan/$(DESIGN).def --placed $(FLOW_DIR)/place/$(DESIGN).def $(FLOORPLAN_CHECK_ARGS)

check-case:
	@mkdir -p $(FLOW_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --settings tests/cases/floorplan_bad/settings.mk --lef-dir $(LEF_DIR) \
		--placed tests/cases/floorplan_bad/placed.def > $(FLOW_DIR)/check_case.log; then \
		echo "floorplan check passed a bad layout"; exit 1; \
	else \
		echo "floorplan check rejects the bad layout: $$(tail -1 $(FLOW_DIR)/check_case.log)"; \
	fi

# SCRIPT ON A STAGE
# Runs a layout script on a stage's database with both corners loaded:
# make -f tools/flow.mk script SCRIPT=x.tcl SCRIPT_STAGE=groute MODE=shift
SCRIPT_STAGE ?= final
MODE ?= func
.PHONY: script
script:
	@MODE=$(MODE) LOAD_CORNERS="slow fast" STAGE_INPUT=$(FLOW_DIR)/$(SCRIPT_STAGE)/$(DESIGN).odb \
		$(LAYPNR) -threads $(THREADS) -exit $(SCRIPT)
