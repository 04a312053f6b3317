source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# DETAILED ROUTE
route_stripped [file dirname $::env(STAGE_OUTPUT)]/route_drc.rpt

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
