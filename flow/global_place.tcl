source [file join [file dirname [info script]] load.tcl]

# GLOBAL PLACEMENT
set_thread_count $::env(THREADS)
check_setup -verbose
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
