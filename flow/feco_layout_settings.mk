include flow/settings.mk

# DESIGN
# The base's function with changes CR-1 and CR-2 and the held-exponent fix,
# from the patched RTL that make writes into build/feco/cr2, in the base's
# slot on the updated kit at 1.0 GHz.
PATCHED_DIR = build/feco/cr2
RTL_FILES := $(patsubst rtl/%,$(PATCHED_DIR)/rtl/%,$(RTL_FILES))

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

# PIN PLACEMENT
# Each edge keeps the base's pin order, read from the base's pin placement.
PIN_ORDER = build/flow/pins/pin_order.csv

# FLOORPLAN CHECK
# The base's outline targets and pin order.
FLOORPLAN_CHECK_ARGS = --aspect 1.485 1.515 --die-max 31903 --pin-order $(PIN_ORDER)
