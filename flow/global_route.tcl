source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)

# GLOBAL ROUTE
# Signals stay on M2 to M7. M8 and M9 carry the grid alone. Clock nets may
# be held to upper layers of their own.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set report_dir [file dirname $::env(STAGE_OUTPUT)]
global_route -congestion_report_file $report_dir/congestion.rpt

# ANTENNAS
# The kit's LEF states no antenna rules and the library has no diode, so
# this check reads zero as the kit stands; the router cures any that a rule
# would flag.
check_antennas

# REPAIR ON GLOBAL ROUTES
# As after the tree, the scan enable tree's slew is repaired without its
# case analysis.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS) -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
skip_setup_repair
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -scene $corner -path_delay min_max -format slack_only -digits 1
}
report_checks -path_delay max -path_group clk -group_path_count 5 -format full -digits 1
report_clock_skew -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(STAGE_OUTPUT)
