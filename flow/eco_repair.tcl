source [file join [file dirname [info script]] load.tcl]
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
# Cells swapped by the stage before count as changed.
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set swapped {}
foreach line [split [read [open $::env(ECO_SWAPPED)]] \n] {
  if {$line ne ""} {
    lappend swapped [lindex $line 0]
  }
}

# REPAIR
# Fill and decap make room for larger and new cells and are placed again
# later. Slew and load come first, then setup by sizing alone, then setup
# with buffers for what sizing left, then hold.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "size vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move, and are set free again after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || $name in $swapped} continue
  if {[lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every signal net on a new, resized, swapped or moved cell loses its wires
# and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && $name ni $swapped && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  lappend changed $inst
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "changed cells [llength $changed], nets to route again [dict size $nets]"
set report [open $dir/changed.txt w]
foreach inst $changed {
  set name [$inst getName]
  puts $report "$name [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}] [[$inst getMaster] getName]"
}
close $report
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(STAGE_OUTPUT)
