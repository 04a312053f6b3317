source [file join [file dirname [info script]] load.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl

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
# Each banned instance takes the allowed drive of its family nearest its own,
# the larger one on a tie, under the same name and on the same nets.
set block [ord::get_db_block]
set dir [file dirname $::env(STAGE_OUTPUT)]
set report [open $dir/swapped.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  lassign [family_and_drive $name] family drive
  set choices [expr {[dict exists $preferred $family] ? [dict get $preferred $family] : [dict exists $fallback $family] ? [dict get $fallback $family] : {}}]
  if {![llength $choices]} {
    puts "Error: no allowed cell of the family $family for [$inst getName]"
    exit 1
  }
  set best [lindex [lsort -real -index 0 [lmap choice $choices {list [expr {abs([lindex $choice 0] - $drive) - 1e-3 * [lindex $choice 0]}] [lindex $choice 1]}]] 0 1]
  if {![$inst swapMaster $best]} {
    puts "Error: [$inst getName] could not take [$best getName]"
    exit 1
  }
  puts $report "[$inst getName] $name [$best getName]"
  incr swapped
}
close $report
puts "swapped $swapped banned instances, listed in $dir/swapped.txt"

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

write_db $::env(STAGE_OUTPUT)
