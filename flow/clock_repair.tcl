source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that the res_ and smp_
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)

# PORT BUFFERS
# Every input gets a buffer at its pin, the resets too, which otherwise meet
# their synchronizers straight from the pin.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# REPAIR
# Both corners are loaded. The macros have a typical view only, derated by
# 10%, and ask 50 ps of hold on every input, which hold repair pads at the
# fast corner without breaking setup at the slow one. scan_en is constant
# in both modes, so the timer sees no slew on its buffer tree while sign-off
# checks it: its case analysis is lifted while slew is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -scene $corner -path_delay min_max -format slack_only -digits 1
}
report_checks -path_delay max -path_group clk -group_path_count 5 -format full -digits 1
report_clock_latency -corner slow
report_clock_skew -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
