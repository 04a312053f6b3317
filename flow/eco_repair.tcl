source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set banned {}
foreach line [split [read [open $::env(KIT_UPDATE_DIR)/banned.txt]] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend banned $line
  }
}
set_dont_use [get_lib_cells -quiet [lmap name $banned {string cat */ $name}]]

# PARASITICS AT THE NEW CAPACITANCE
# The routed nets are extracted with the scaled rules, as sign-off extracts
# them, and the nets that the repair changes are estimated from the scaled
# layer RC on their global routes.
set dir [file dirname $::env(STAGE_OUTPUT)]
extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
write_spef $dir/extracted.spef
read_spef $dir/extracted.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# START STATE
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Fill and decap make room for larger and new cells and are placed again
# later. Slew and load come first, then setup by sizing alone, then setup
# with buffers for what sizing left, then hold.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS) -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "size vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# CHANGED CELLS
# New and resized cells are legalized alone, and every signal net on a new,
# resized or moved cell loses its wires and is routed again.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
legalize_only $resized
set changed {}
set report [open $dir/changed.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
  lappend changed $inst
  puts $report "$name [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}] [lindex $now 0]"
}
close $report
set nets [signal_nets $changed]
strip_wires $nets
puts "changed cells [llength $changed], nets to route again [llength $nets]"
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(STAGE_OUTPUT)
