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

# The layout's wire estimates and its extraction use the kit's own tables.
RC_FILE = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# SYNTHESIS
# Flops without a scan twin, latches, falling-edge flops and the fractional
# drives are barred, so every register maps to DFFHQNx1-3 and can be swapped
# for SDFHx1-3 after the floorplan. The sub-x1 drives, the MAJIxp5 and HAxp5
# adders and the HB delay cells are barred by their figures in run r05; every
# ICG size and the fractional drives above x1 are free.
DONT_USE_CELLS = *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
SYNTH_EFFORT = medium
SLVT_MAX_PCT = 35

# FLOORPLAN
# The outline is fixed from the synthesis with the power enables (10,264 um2
# of cells and 5,207 um2 of macros at 52%); emptied, the core follows from
# the netlist's area, the utilization and the die's aspect again.
CORE_UTILIZATION = 52
ASPECT_RATIO = 1.5
CORE_WIDTH = 212.382
CORE_HEIGHT = 140.13
CORE_MARGIN = 2.16

# MACRO PLACEMENT
# The router reaches a macro's pins only from some places on the M5 grid:
# with the pin edges of the FFT lines at 46.48 um, the combiner banks at
# 126.38 um or the capture column at 25.44 um, 121 to 1,031 spacing faults
# stayed at those pins after detailed routing. The channels and the gap put
# every pin edge where it routed clean.
MACRO_HALO = 1.08
CAPTURE_CHANNEL = 16
FFT_CHANNEL = 15.08
TONE_CHANNEL = 13.96
COMBINER_CHANNEL = 14
TRANSFORM_CHANNEL = 10
MACRO_ROW_GAP = 1.08
GROUP_GAP = 2.16

# One row of groups on the south edge, from the core's south-west corner:
# x and y offsets (um), then the groups from west to east.
MACRO_ROWS = {0 0 capture fft tone combiner transform}

# PIN PLACEMENT
PIN_LAYERS_HORIZONTAL = M4 M6
PIN_LAYERS_VERTICAL = M5 M7
PIN_CORNER_AVOIDANCE = 4

# With a pin order file (edge, order, pin), each edge takes its pins in that
# order as one group; without one, the placer orders them around the buses.
PIN_ORDER =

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
M6_M8_CUT_PITCH = 0.34 0.08
M7_SPLIT_PITCH = 0.34
M8_M9_CUT_PITCH = 0.114

# ROUTING LAYERS
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# GLOBAL PLACEMENT
PLACE_DENSITY = 0.62
PLACE_SEED = 1

# SPARE CELLS
# Groups on a grid of SPARE_COLUMNS x SPARE_ROWS windows over the core, one in
# each window that holds at least SPARE_MIN_FILL of standard cells, and one
# more at the centre of each unit in SPARE_UNITS. Each group is laid out in
# rows of SPARE_GROUP_WIDTH um and holds one tie cell and SPARE_MIX (kind,
# cell, count). The kit has no MUX2, so AO22 with a spare inverter serves.
# A group holds one flip-flop. Every spare flip-flop is clocked on each
# cycle, and with two a group the 78 of them drew 95 uW on the workload run,
# besides their share of the tree (run sp1).
SPARE_COLUMNS = 8
SPARE_ROWS = 5
SPARE_MIN_FILL = 0.1
SPARE_UNITS = u_ctrl
SPARE_GROUP_WIDTH = 4.32
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_MIX = \
	dff SDFHx1_ASAP7_75t_R 1 \
	nand2 NAND2x1_ASAP7_75t_R 4 \
	nor2 NOR2x1_ASAP7_75t_R 4 \
	inv INVx1_ASAP7_75t_R 4 \
	aoi21 AOI21x1_ASAP7_75t_R 2 \
	aoi22 AOI22x1_ASAP7_75t_R 2 \
	oai21 OAI21x1_ASAP7_75t_R 2 \
	oai22 OAI22x1_ASAP7_75t_R 2 \
	xor2 XOR2x1_ASAP7_75t_R 1 \
	xnor2 XNOR2x1_ASAP7_75t_R 1 \
	ao22 AO22x1_ASAP7_75t_R 2 \
	buf BUFx4_ASAP7_75t_R 2

# SCAN
SCAN_CHAINS_CORE = 7

# PLACEMENT REPAIR
SETUP_MARGIN = 0

# CLOCK TREE
# The candidate link's pin registers and its credit register take branches
# of their own that bring their clock by CTS_PIN_LATENCY and
# CTS_CREDIT_LATENCY (ps, SS). cand_credit needs it early for its 650 ps
# budget against the clock pin in func, and late enough for hold against the
# mean arrival in shift. The pin registers come early, since hold padding in
# front of them costs input budget, but not so early that the padding from
# them into the candidate FIFO runs out of cycle.
# The leaves are BUFx10 SLVT for power: against BUFx16f they took the tree
# from 4.7 to 3.6 mW on the workload run (trial p6). The trunk stays BUFx16f
# SLVT, for 0.1 mW, because its lower insertion delay keeps the window between
# the credit register's func setup and its shift hold against the mean
# arrival: with a BUFx10 trunk the credit register had +38 ps of setup and
# +3.7 ps of shift hold at FF, with the BUFx16f trunk +39 and +17 (trials
# p6 and e3, runs/r08_power_recovery.rst).
CTS_WIRE_LAYER = M5
CTS_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_LEAF_BUFFER = BUFx10_ASAP7_75t_SL
CTS_MAX_SKEW = 40
CTS_PIN_REGISTERS = u_ctrl.u_candidates.pin_*
CTS_PIN_LATENCY = 118
CTS_CREDIT_REGISTERS = u_ctrl.u_candidates.cand_credit*
CTS_CREDIT_LATENCY = 240
CTS_CREDIT_BUFFER = $(CTS_BUFFER)

# CLOCK TREE REPAIR
# Slew is repaired with a margin (%), since extraction read up to 30% more
# than the estimates on the scan enable tree. The setup margins (ps) here and
# at global route took the gated design from +30 to +36 ps at sign-off.
# Detailed routing took 3 to 6 ps of the hold margin (ps, FF), so a margin of
# 15 left +8.9 ps at sign-off (run p2) and 18 leaves +12. The loss reaches
# 6 ps in every endpoint class, and a margin of 16 left a macro pin at
# +8.6 ps (trial h3).
CTS_SETUP_MARGIN = 30
HOLD_MARGIN = 18
# A speed grade may lay the hold padding in front of HOLD_PAD_REGISTERS again
# from HOLD_PAD_BUFFERS alone.
HOLD_PAD_REGISTERS =
HOLD_PAD_BUFFERS =
SLEW_MARGIN = 15
PORT_BUFFER = BUFx4_ASAP7_75t_R

# GLOBAL ROUTE
# Clock nets route on the signal layers unless CLOCK_ROUTING_LAYERS (such as
# M5-M7) holds them apart.
ROUTING_ADJUSTMENT = 0.3
CLOCK_ROUTING_LAYERS =
ROUTE_SETUP_MARGIN = 20
# Output ports whose setup the repairs before detailed routing leave out, and
# the cell that their drivers keep (flow/load.tcl, skip_setup_repair).
REPAIR_SKIP_OUTPUTS =
REPAIR_SKIP_DRIVER =

# DETAILED ROUTE
# A route that has not closed in this time (s) stops with its faults left.
ROUTE_TIME_LIMIT = 900

# DECAP AND FILL
# Each threshold has its own implant, so every gap takes cells of its
# neighbours' flavour.
FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# GDS MERGE
# The fake SRAM macros have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY = fake.*
