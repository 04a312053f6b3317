# KIT UPDATE
# The scaled layer RC, extraction rules, restricted Liberty and banned list
# are derived from the installed kit into this folder.
KIT_UPDATE_DIR = build/kit_update

# ECO
# The ECO starts from the final stage of a closed flow folder and writes
# its own stages beside it.
ECO_CLOSED = build/flow
ECO_DIR = build/eco
ECO_THREADS = 4

# ECO REPAIR
# Margins (ps) on the extracted slack at the new capacitance. The flow's
# extraction read 10 ps under sign-off's setup slack on r04, so a small
# margin keeps the changes few.
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 5
