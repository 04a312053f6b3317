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
# An input that reaches logic other than its pin register straight from the
# pin gets a buffer (the two resets).
set index 0
foreach port [all_inputs] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if {[get_property $port is_clock] || $net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
      -buffer_name input_buffer_$index -net_name input_buffer_$index
    puts "port buffer: [get_full_name $port]"
    incr index
  }
}

# REPAIR
# Both corners are loaded. The macros have a typical view only, derated by
# 10%, and ask 50 ps of hold on every input, which hold repair pads at the
# fast corner without breaking setup at the slow one. The scan enable tree
# is under case analysis, so its slew is repaired with -case_ports.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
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
