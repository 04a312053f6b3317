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

set block [ord::get_db_block]
set dir [file dirname $::env(STAGE_OUTPUT)]
set ::clock_tree_built 1

# PARASITICS AT THE NEW CAPACITANCE
proc extract {name} {
  extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
  write_spef $::dir/$name.spef
  read_spef $::dir/$name.spef
}

proc worst {corner delay} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc sdc {mode} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
}

proc report_modes {label} {
  set result [dict create]
  foreach mode {func shift} {
    sdc $mode
    set setup [worst slow max]
    set hold [worst fast min]
    dict set result $mode [list $setup $hold]
    puts [format "%s: mode %s setup %.1f ps (SS) hold %.1f ps (FF)" $label $mode $setup $hold]
  }
  sdc func
  return $result
}

# SLACK OF THE CHANGE
# The endpoints that the change made or fed: the new flip-flops' data and
# scan inputs, the gate's enable, the changed registers and the scan
# successor, in each mode at SS and FF, before and after the repair.
proc change_endpoints {} {
  set endpoints {}
  foreach inst [dict keys $::new_cells] {
    foreach pin {D SI ENA} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
      }
    }
  }
  set file [open $::env(FECO_EDITS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "rewire"} {
      lappend endpoints [get_pins -of_objects [get_cells [lindex $line 1]] -filter "name == [lindex $line 2]"]
    }
  }
  close $file
  set file [open [file dirname $::env(FECO_TOUCHED)]/scan_hops.txt]
  set successor [lindex [read $file] end]
  close $file
  lappend endpoints [get_pins -of_objects [get_cells $successor] -filter "name == SI"]
  return $endpoints
}

proc report_change {label} {
  set endpoints [change_endpoints]
  set report [open $::dir/change_slack_$label.txt w]
  foreach mode {func shift} {
    sdc $mode
    foreach {corner delay check} {slow max setup fast min hold} {
      set worst ""
      foreach path [find_timing_paths -to $endpoints -path_delay $delay -scene $corner -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report [format "%s %s %s %.1f %s" $mode $corner $check $slack $endpoint]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $endpoint]
        }
      }
      puts [format "change %s: mode %s %s at %s worst %.1f ps on %s" $label $mode $check \
        [expr {$corner eq "slow" ? "SS" : "FF"}] {*}$worst]
    }
  }
  close $report
  sdc func
}

extract start
report_modes start

# CHANGE NETS
# Repair may only size the change's own cells and buffer the nets that the
# change touched, so that no path outside the change gains or loses a cell.
# Every other cell and net is dont_touch for the repair, and set free again
# after.
set change [dict create]
set file [open $::env(FECO_TOUCHED)]
foreach name [split [read $file] \n] {
  if {$name ne "" && [set net [$block findNet $name]] ne "NULL"} {
    dict set change $net 1
  }
}
close $file
set new_cells [dict create]
set file [open [file dirname $::env(FECO_TOUCHED)]/placed.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 5 && [set inst [$block findInst [lindex $line 0]]] ne "NULL"} {
    dict set new_cells $inst 1
  }
}
close $file
set held {}
foreach net [$block getNets] {
  if {[dict exists $change $net] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
puts "repair on [dict size $change] change nets and [dict size $new_cells] new cells, [llength $held] objects held"
report_change start

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Endpoints with negative hold at FF, by mode.
proc hold_misses {mode} {
  sdc $mode
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -scene fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $misses
}
# The start's misses, which the patch stage took from ssbd_meco's final
# database before its edits.
set start_misses [dict create func {} shift {}]
set misses_file [open [file join [file dirname $::env(STAGE_INPUT)] start_hold_misses.tsv]]
foreach line [split [read $misses_file] \n] {
  if {$line ne ""} {
    lassign [split $line \t] mode endpoint slack
    dict set start_misses $mode $endpoint $slack
  }
}
close $misses_file

# SETUP REPAIR
# The new counter's carry chain is mapped for area, so the change's cells
# are sized and swapped to faster flavors first, then buffered.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(FECO_SETUP_MARGIN) -sequence "size vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -setup -setup_margin $::env(FECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# HOLD REPAIR BY MODE
# The layout tool holds one mode's constraints at a time, so hold is
# repaired in shift (new scan hops) and then in func (new and changed data
# paths). Setup at SS stays as it is, since the repair keeps setup slack.
foreach mode {shift func} {
  sdc $mode
  repair_timing -hold -hold_margin $::env(FECO_HOLD_MARGIN) -setup_margin 0
}
sdc func

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend added $inst
  }
}
foreach object $held {
  $object setDoNotTouch 0
}
puts "repair: [llength $added] cells added or resized"
legalize_only $added

# FILL AND ROUTE
# The region's gaps take fill again before the changed nets are routed.
filler_placement $::env(FILL_CELLS)
global_connect
set nets [signal_nets $added]
strip_wires $nets
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
route_stripped $dir/route_drc.rpt
global_connect

# CHECK BOTH MODES
# Each mode is timed with its own constraints on the routed change. A hold
# miss at FF fails the stage unless the start layout had it with the same
# slack (within 0.5 ps), which the change then did not touch. Setup at SS
# must not be negative.
extract final
set slacks [report_modes final]
set failed {}
foreach mode {func shift} {
  lassign [dict get $slacks $mode] setup hold
  if {$setup < 0} {
    lappend failed "$mode setup [format %.1f $setup] ps at SS"
  }
  dict for {endpoint slack} [hold_misses $mode] {
    set before [dict get $start_misses $mode]
    if {[dict exists $before $endpoint] && abs([dict get $before $endpoint] - $slack) < 0.5} {
      puts [format "held from the start: mode %s hold %.1f ps at FF on %s" $mode $slack $endpoint]
      continue
    }
    lappend failed [format "%s hold %.1f ps at FF on %s" $mode $slack $endpoint]
  }
}
sdc func

report_change final

if {[llength $failed]} {
  puts "Error: [join $failed {, }]"
  exit 1
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
