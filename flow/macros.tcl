source [file join [file dirname [info script]] load.tcl]

# MACRO QUERY
# Macros are found by unit and master; within a unit they are taken in the
# order of their instance names (cap_ram0 before cap_ram1).
proc unit_macros {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {![llength $found]} {
    error "no $master in $unit"
  }
  return $found
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

proc column_width {names} {
  set width 0
  foreach name $names {
    set width [expr {max($width, [lindex [macro_size $name] 0])}]
  }
  return $width
}

# Places a column of macros from the row's base upward, each with its pin
# edge on the column's channel side, and returns the column's width.
proc place_column {names x orientation} {
  set y $::y
  set width [column_width $names]
  foreach name $names {
    lassign [macro_size $name] w h
    set left [expr {$orientation eq "MY" ? $x + $width - $w : $x}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $h + $::env(MACRO_ROW_GAP)}]
  }
  if {$y - $::env(MACRO_ROW_GAP) > $::core_ury} {
    error "column [lindex $names 0] rises above the core"
  }
  return $width
}

# Places two columns that face each other across a channel: the west column
# is mirrored so that its pin edge looks east, the east one keeps its pins west.
proc place_pair {west east channel} {
  set west_width [column_width $west]
  place_column $west $::x MY
  set ::x [expr {$::x + $west_width + $channel}]
  set east_width [place_column $east $::x R0]
  set ::x [expr {$::x + $east_width + $::env(GROUP_GAP)}]
}

# CORE
set core [[ord::get_db_block] getCoreArea]
set core_llx [expr {[$core xMin] / 1000.0}]
set core_lly [expr {[$core yMin] / 1000.0}]
set core_urx [expr {[$core xMax] / 1000.0}]
set core_ury [expr {[$core yMax] / 1000.0}]

# GROUPS
# Each group is a west column, an east column and the channel between them.
set capture [unit_macros u_capture fakeregfile_128x64]
dict set groups capture [list [lrange $capture 0 2] [lrange $capture 3 5] $::env(CAPTURE_CHANNEL)]

set line128 [unit_macros u_fft fakeregfile_128x64]
set line64 [unit_macros u_fft fakeregfile_64x64]
set line32 [unit_macros u_fft fakeregfile_32x46]
dict set groups fft [list [concat $line128 $line32] $line64 $::env(FFT_CHANNEL)]

set tone [unit_macros u_chest fakeram7_128x64]
dict set groups tone [list [lrange $tone 0 1] [lrange $tone 2 3] $::env(TONE_CHANNEL)]

set banks [unit_macros u_combiner fakeregfile_128x64]
dict set groups combiner [list [lrange $banks 0 1] [lrange $banks 2 3] $::env(COMBINER_CHANNEL)]

set wht64 [unit_macros u_sss fakeregfile_64x64]
set wht32 [unit_macros u_sss fakeregfile_32x46]
dict set groups transform [list $wht64 $wht32 $::env(TRANSFORM_CHANNEL)]

# ROWS
# Each row starts at its offset from the core's south-west corner and takes
# its groups from west to east.
foreach row $::env(MACRO_ROWS) {
  set x [expr {$core_llx + [lindex $row 0]}]
  set y [expr {$core_lly + [lindex $row 1]}]
  foreach name [lrange $row 2 end] {
    place_pair {*}[dict get $groups $name]
  }
  set east_end [expr {$x - $::env(GROUP_GAP)}]
  if {$east_end > $core_urx} {
    error [format "macros reach %.2f um, past the core's east edge at %.2f um" $east_end $core_urx]
  }
  puts [format "macros: row at %.2f um ends at %.2f um of %.2f um" $y $east_end $core_urx]
}

# Every macro must have been placed by the rows above.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed"
  }
}

write_db $::env(STAGE_OUTPUT)
