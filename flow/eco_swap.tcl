source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# BANNED CELLS
set banned {}
foreach line [split [read [open $::env(KIT_UPDATE_DIR)/banned.txt]] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend banned $line
  }
}
set_dont_use [get_lib_cells -quiet [lmap name $banned {string cat */ $name}]]

# A cell's family is its name with the drive token (x2, x1p5, xp33) taken
# out, so NAND2x1p5_ASAP7_75t_R belongs to NAND2x*_ASAP7_75t_R with drive 1.5.
proc family_and_drive {name} {
  if {![regexp {^(.*?)x(\d*)(p(\d+))?([A-Za-z]*_ASAP7_75t_[A-Z]+)$} $name -> stem whole - fraction tail]} {
    return {}
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  return [list ${stem}x*$tail [expr {$whole + double("0.$fraction")}]]
}

# ALLOWED CELLS BY FAMILY
# The thresholds stay as they are, since the suffix is part of the family.
# Cells that the flow keeps out of synthesis are taken only where a family
# has nothing else.
set preferred [dict create]
set fallback [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {$name in $banned || [llength [set key [family_and_drive $name]]] == 0} continue
    set kept 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set kept 0
      }
    }
    dict lappend [expr {$kept ? "preferred" : "fallback"}] [lindex $key 0] [list [lindex $key 1] $master]
  }
}

# SWAP
# Each banned instance takes the allowed drive of its family nearest its own
# and keeps its name and nets. On a tie the cell that fits in the banned
# cell's width wins, so that it keeps its place, then the larger drive.
set block [ord::get_db_block]
set dir [file dirname $::env(STAGE_OUTPUT)]
set report [open $dir/swapped.txt w]
set swapped {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  lassign [family_and_drive $name] family drive
  set choices [expr {[dict exists $preferred $family] ? [dict get $preferred $family] : [dict exists $fallback $family] ? [dict get $fallback $family] : {}}]
  if {![llength $choices]} {
    puts "Error: no allowed cell of the family $family for [$inst getName]"
    exit 1
  }
  set width [[$inst getMaster] getWidth]
  set ranked [lsort -real -decreasing -index 0 $choices]
  set ranked [lsort -integer -index 2 [lmap choice $ranked {list {*}$choice [expr {[[lindex $choice 1] getWidth] > $width}]}]]
  set ranked [lsort -real -index 0 [lmap choice $ranked {list [format %.3f [expr {abs([lindex $choice 0] - $drive)}]] {*}$choice}]]
  set best [lindex $ranked 0 2]
  # A swap keeps the origin, which moves a mirrored cell by the change of
  # width, so the old lower left corner is set again.
  set place [$inst getLocation]
  if {![$inst swapMaster $best]} {
    puts "Error: [$inst getName] could not take [$best getName]"
    exit 1
  }
  $inst setLocation {*}$place
  puts $report "[$inst getName] $name [$best getName]"
  lappend swapped $inst
}
close $report
puts "swapped [llength $swapped] banned instances, listed in $dir/swapped.txt"

# NONE LEFT
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left} {
  puts "Error: $left banned instances are left"
  exit 1
}

# ROUTE THE SWAPPED CELLS
# A new master has other pin shapes and may be wider, so the swapped cells
# are legalized alone and their nets routed again, which leaves a clean
# database for extraction in the repair.
if {[llength $swapped]} {
  remove_fillers
  legalize_only $swapped
  strip_wires [signal_nets $swapped]
  global_route -end_incremental -congestion_report_file $dir/congestion.rpt
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  route_stripped $dir/route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
}

write_db $::env(STAGE_OUTPUT)
