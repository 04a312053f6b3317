read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer in use is blocked over the whole die, so no wire of the top
# crosses the block, and the M9 straps stay its only supply pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# PIN ORDER
source [file join [file dirname [info script]] pin_order.tcl]
write_pin_order $::env(HANDOFF_PIN_ORDER)
