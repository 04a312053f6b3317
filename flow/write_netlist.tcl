source [file join [file dirname [info script]] load.tcl]

# NETLIST
# Taps have no function, so they are left out of the netlist that is proved.
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(STAGE_OUTPUT)
