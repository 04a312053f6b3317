include flow/settings.mk

# DESIGN
# The same function as the base with change CR-1, from the patched RTL that
# make cr1 writes, on a tall outline and the updated kit.
TALL_NAME = ssbd_tall
CR1_DIR = build/tall/cr1
RTL_FILES := $(patsubst rtl/%,$(CR1_DIR)/rtl/%,$(RTL_FILES))

# UPDATED KIT
# Every stage leaves out the cells that the kit update bans and estimates
# wires with the raised capacitance, and the final stage extracts with the
# scaled rules. The list and the tables are derived by the kit-update step.
KIT_UPDATE_DIR = build/kit_update
BANNED_CELLS := $(shell grep -v '^\#' $(KIT_UPDATE_DIR)/banned.txt 2>/dev/null)
ifeq ($(BANNED_CELLS),)
$(error no banned cells in $(KIT_UPDATE_DIR)/banned.txt: derive the updated kit first)
endif
DONT_USE_CELLS += $(BANNED_CELLS)
RC_FILE = $(KIT_UPDATE_DIR)/setRC.tcl
RCX_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules

# FLOORPLAN
# The die is 1.5 times as high as wide. The outline is fixed from the first
# synthesis of the patched RTL without the banned cells (10,261 um2 of cells
# and 5,207 um2 of macros at 52%).
ASPECT_RATIO = 0.6667
CORE_WIDTH = 140.076
CORE_HEIGHT = 212.22

# MACRO PLACEMENT
# The capture, FFT and tone groups stand on the south edge as in the base.
# The combiner banks and the transform lines form a second row above the tone
# buffer, moved from their place in the base by -43.2 um in x and +86.4 um in
# y. Both are whole multiples of 10.8 um, which keeps every pin edge where it
# stands in the base against the M5 straps and the tracks.
MACRO_ROWS = {0 0 capture fft tone} {75.2 86.4 combiner transform}

# PIN PLACEMENT
# Each edge keeps the base's pin order, read from the base's pin placement.
PIN_ORDER = build/flow/pins/pin_order.csv

# CLOCK TREE
# On the raised capacitance the credit register's window (func setup against
# the clock pin, shift hold against the mean arrival) is too short for both
# targets. The branch hangs on the tree net that brings it by 225 ps behind
# a BUFx2, which is lighter on its tap than the BUFx16f: +18.4 ps of setup
# and +13.4 ps of shift hold at FF (trial p5 of run r25; +20.6 and +13.0 ps
# in run r24 before the setup repair below). The same net behind a BUFx4
# gave +8.5 and +18.7 ps (r24, t1), and the next net up leaves about 30 ps
# less hold, under the +10 ps target.
CTS_CREDIT_LATENCY = 225
CTS_CREDIT_BUFFER = BUFx2_ASAP7_75t_SL

# SETUP REPAIR
# Before detailed routing the estimate reads the credit branch about 28 ps
# later than extraction does (223 against 194 ps at SS), so cand_credit
# failed at the global route's repair as its one failing end, and that
# repair then sized every cell for it: the layout ended with 6,003 SLVT
# cells against the 4,566 that the tree's repair left, and 22.04 mW. The
# port is left out of the repairs before detailed routing, with its driver
# held at an INVx4 SLVT: the global route's repair then finds no failing
# end, and the layout ends with 4,255 SLVT cells and 21.854 mW (run r25,
# trial p5). The INVx5 that repair chose loads the register's output more
# and gave 3.4 ps less setup (trial p3).
REPAIR_SKIP_OUTPUTS = cand_credit
REPAIR_SKIP_DRIVER = INVx4_ASAP7_75t_SL

# FLOORPLAN CHECK
# The derivative's outline targets and the base's pin order.
FLOORPLAN_CHECK_ARGS = --aspect 0.660 0.673 --die-max 31903 --pin-order $(PIN_ORDER)

# SPARE CELLS
SPARE_COLUMNS = 5
SPARE_ROWS = 8
