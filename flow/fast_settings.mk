include flow/settings.mk

# DESIGN
# The same function as the base with change CR-1, from the patched RTL that
# make cr1 writes, in the base's slot on the updated kit, with the core clock
# at 1.1 GHz.
CR1_DIR = build/fast/cr1
RTL_FILES := $(patsubst rtl/%,$(CR1_DIR)/rtl/%,$(RTL_FILES))

# SPEED GRADE
# The constraints take the core period (ps) and the candidate link's
# reference in scan shift from these variables; the released designs leave
# them unset. The longest max delays are one core period.
SDC_VARIABLES = SSBD_CLK_PERIOD=909 SSBD_CAND_SHIFT_REFERENCE=pin
export SSBD_CLK_PERIOD = 909
export SSBD_CAND_SHIFT_REFERENCE = pin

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
# The base's die and core stand: synthesis at 0.909 ns gives 10,306 um2 of
# cells beside 5,207 um2 of macros, 52.1% of the base's core.

# PIN PLACEMENT
# Each edge keeps the base's pin order, read from the base's pin placement.
PIN_ORDER = build/flow/pins/pin_order.csv

# FLOORPLAN CHECK
# The slot's outline targets and the base's pin order.
FLOORPLAN_CHECK_ARGS = --aspect 1.485 1.515 --die-max 31903 --pin-order $(PIN_ORDER)

# CLOCK TREE
# The base keeps an SLVT trunk and SLVT leaves for the credit register's
# window between its func setup against the clock pin and its shift hold
# against the mean arrival. The grade counts the link from the pin in both
# modes, so the window is gone, and the tree is LVT for power: the clock
# buffers went from 4.258 to 3.878 mW and the logic from 24.180 to
# 23.926 mW (trials a4 and a7), for about 28 ps more insertion delay.
CTS_BUFFER = BUFx16f_ASAP7_75t_L
CTS_LEAF_BUFFER = BUFx10_ASAP7_75t_L

# cand_credit must leave the block within 909 - 650 - 30 = 229 ps of the
# clock edge at the pin, its branch's insertion delay included. Its branch
# keeps SLVT buffers and hangs on the tree's first net: on the LVT trunk,
# two buffers (86.5 ps at SS by the tree's estimate) left it +26.7 ps in
# trial a7, one buffer takes it about 17 ps earlier. The link's pin
# registers hang on the first net too, since every picosecond of their
# latency at FF is paid for at SS in the hold padding in front of them
# (trial a2: +5 ps against a branch of 87 ps).
CTS_PIN_LATENCY = 60
CTS_CREDIT_LATENCY = 70
CTS_CREDIT_BUFFER = BUFx16f_ASAP7_75t_SL

# CLOCK TREE REPAIR
# The link's input padding is laid again with SLVT buffers alone: the RVT
# padding that repair chooses left cand_data at +25.9 ps at SS (trial a2),
# the SLVT padding at +55.3 ps with hold unchanged (trial a3).
HOLD_PAD_REGISTERS = u_ctrl.u_candidates.pin_*
HOLD_PAD_BUFFERS = BUF*_ASAP7_75t_SL

# GLOBAL ROUTE
# Setup is repaired up to the grade's +27 ps target and a little over, since
# the base's margin of 20 ps left a scan input's first hop at +25.2 ps by
# sign-off, with its hold padding 21 ps over the hold target.
ROUTE_SETUP_MARGIN = 30
