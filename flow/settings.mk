# DESIGN
DESIGN = ssbd
DMRS_CORRELATORS = 4
# The RTL list is design.json's.
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNITS = ssbd_capture ssbd_fft ssbd_chest ssbd_combiner ssbd_sss ssbd_dmrs ssbd_ctrl
SDC_FUNC = flow/constraints/ssbd_func.sdc
SDC_SHIFT = flow/constraints/ssbd_shift.sdc
THREADS = 8

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS = R L SL
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_R

# SYNTHESIS
# Flops without a scan twin, latches, falling-edge flops and the fractional
# drives are barred, so every register maps to DFFHQNx1-3 and can be swapped
# for SDFHx1-3 after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_EFFORT = medium
SLVT_MAX_PCT = 35

# FLOORPLAN
# The outline is fixed from the first synthesis (10,643 um2 of cells and
# 5,207 um2 of macros at 52%); emptied, the core follows from the netlist's
# area, the utilization and the die's aspect again.
CORE_UTILIZATION = 52
ASPECT_RATIO = 1.5
CORE_WIDTH = 214.92
CORE_HEIGHT = 141.75
CORE_MARGIN = 2.16

# MACRO PLACEMENT
MACRO_HALO = 1.08
CAPTURE_CHANNEL = 16
FFT_CHANNEL = 14
TONE_CHANNEL = 12
COMBINER_CHANNEL = 14
TRANSFORM_CHANNEL = 10
MACRO_ROW_GAP = 1.08
GROUP_GAP = 3.24

# PIN PLACEMENT
PIN_LAYERS_HORIZONTAL = M4 M6
PIN_LAYERS_VERTICAL = M5 M7
PIN_CORNER_AVOIDANCE = 4

# POWER GRID
TAP_DISTANCE = 25
RAIL_WIDTH = 0.018
M5_STRAP_WIDTH = 0.12
M5_STRAP_PITCH = 5.4
M6_STRAP_WIDTH = 0.288
M8_STRAP_WIDTH = 1.6
M8_STRAP_PITCH = 10.8
M9_STRAP_WIDTH = 1.6
M9_STRAP_PITCH = 21.6
M6_M8_CUT_PITCH = 0.078
M8_M9_CUT_PITCH = 0.114

# ROUTING LAYERS
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# GLOBAL PLACEMENT
PLACE_DENSITY = 0.62
PLACE_SEED = 1

# SCAN
SCAN_CHAINS_CORE = 7

# PLACEMENT REPAIR
SETUP_MARGIN = 0
