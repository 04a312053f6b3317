# Layers of the nets that the metal-only change routes again, set with the
# router's own command. OpenROAD has no such setting per net.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(MECO_TOP_LAYER) [dict values $::cut]
