source [file join [file dirname [info script]] load.tcl]

# DECAP AND FILL
# Every gap in the rows is filled before detailed routing, decap cells first
# and the largest that fits, so that the router sees the final cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
