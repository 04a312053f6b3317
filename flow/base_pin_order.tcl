read_db $::env(STAGE_INPUT)
source [file join [file dirname [info script]] pin_order.tcl]
write_pin_order $::env(STAGE_OUTPUT)
