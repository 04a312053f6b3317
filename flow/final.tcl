source [file join [file dirname [info script]] load.tcl]

# FINAL VIEWS
# Extraction drops the router's patches, so the views are written first.
# Taps, decap and fill stay out of the netlist, which holds the logic alone.
set stem [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $stem.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $stem.v

# EXTRACTED TIMING
set ::clock_tree_built 1
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
read_sdc $::env(SDC_FUNC)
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
report_clock_latency -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
