# FULL-LAYER CHANGE
# CR-2 on the metal-only change's layout, the one that would tape out. The
# patched RTL (CR-1, then CR-2) is copied to CR2_DIR and synthesized there
# with the closed design's script and settings, and the layout's stages are
# written beside the start's.
FECO_START = build/meco
FECO_DIR = build/feco
CR2_DIR = build/cr2
FECO_THREADS = 4

# PLACEMENT
# Fill is taken out of the box around the new cells' targets, widened by
# this margin (um), and the new cells are legalized into the freed sites.
FECO_REGION_MARGIN = 3

# HOLD REPAIR
# Margin (ps) at FF on the change's nets in each mode, over sign-off's
# +10 ps, for the extraction's spread against sign-off.
FECO_HOLD_MARGIN = 14

# SETUP REPAIR
# Margin (ps) at SS on the change's paths, over sign-off's +20 ps, since
# the flow's extraction reads about 10 ps under sign-off's setup slack.
FECO_SETUP_MARGIN = 25
