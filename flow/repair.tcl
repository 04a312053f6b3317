source [file join [file dirname [info script]] load.tcl]

# PLACEMENT REPAIR
# Both corners are loaded, so that setup is repaired at the slow corner
# without sizing that breaks hold at the fast one. scan_en is under case
# analysis in this mode, so its net is buffered explicitly.
set_thread_count $::env(THREADS)
check_setup -verbose
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
