# METAL-ONLY CHANGE
# The change starts from the final stage of the kit-update ECO, the layout
# that would tape out, and writes its own stages beside it. The patched RTL
# and model are copies in CR1_DIR, and the patched RTL is synthesized there
# with the closed design's script and settings.
MECO_START = build/eco
MECO_DIR = build/meco
CR1_DIR = build/cr1
MECO_PATCH = eco/cr1/metal_patch.tcl
MECO_THREADS = 4

# Layers that the patch may not touch: the top grid alone is on them.
MECO_HELD_LAYERS = V7 M8 V8 M9

# ROUTING
# Highest layer for the nets that the patch routes again whole, which lie
# within the control unit. Held to M3, the router moved a neighbour's jog
# (net2590) to make way; on M4 it moves none.
MECO_TOP_LAYER = M4
