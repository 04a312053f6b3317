source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP SITES
# The core is cut into SPARE_COLUMNS x SPARE_ROWS windows. A window whose
# standard cells cover at least SPARE_MIN_FILL of it gets one group, at the
# placed cell nearest the centre of its cell area, so that a group never lands
# on a macro and sits among the logic that it may serve.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set window_width [expr {double([$core dx]) / $::env(SPARE_COLUMNS)}]
set window_height [expr {double([$core dy]) / $::env(SPARE_ROWS)}]

set sums {}
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {int(($x - $core_x) / $window_width)}]
  set row [expr {int(($y - $core_y) / $window_height)}]
  if {$column < 0 || $row < 0 || $column >= $::env(SPARE_COLUMNS) || $row >= $::env(SPARE_ROWS)} continue
  set area [expr {double([$box dx]) * [$box dy]}]
  set key [list $row $column]
  if {[dict exists $sums $key]} {
    lassign [dict get $sums $key] sum sum_x sum_y
  } else {
    lassign {0.0 0.0 0.0} sum sum_x sum_y
  }
  dict set sums $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  dict lappend points $key [list $x $y]
}

set sites {}
set window_area [expr {$window_width * $window_height}]
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $sums]]] {
  lassign [dict get $sums $key] sum sum_x sum_y
  if {$sum < $::env(SPARE_MIN_FILL) * $window_area} continue
  set centre_x [expr {$sum_x / $sum}]
  set centre_y [expr {$sum_y / $sum}]
  set best {}
  set best_distance inf
  foreach point [dict get $points $key] {
    lassign $point x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lappend sites [list {*}$best [format "window fill %.2f" [expr {$sum / $window_area}]]]
}

# EXTRA GROUPS
# Each unit in SPARE_UNITS also gets a group at the centre of its cells.
foreach unit $::env(SPARE_UNITS) {
  set sum 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} continue
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    set sum [expr {$sum + $area}]
    set sum_x [expr {$sum_x + $area * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $area * ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$sum == 0} {
    error "spare unit $unit has no cells"
  }
  lappend sites [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}] "centre of $unit"]
}

# ROWS
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_top [expr {[$core yMax] - $row_height}]

# SPARE CELLS
# Every input of a group's combinational cells is tied low by the group's own
# tie cell, and outputs stay open. A spare flip-flop is clocked from the clk
# port's net, so that the tree builder hangs it on the free-running tree
# behind no clock gate. Its D is tied low, SE takes scan_en and SI is left to
# the stitching, which puts it on a chain like any other flip-flop.
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set group_width [expr {round($::env(SPARE_GROUP_WIDTH) * $dbu)}]
set mix_width [$tie_master getWidth]
foreach {kind master_name number} $::env(SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  set mix_width [expr {$mix_width + $number * [$master getWidth]}]
}
set group_rows [expr {($mix_width + $group_width - 1) / $group_width + 1}]

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc place_cell {inst} {
  global cursor_x cursor_y start_x group_width row_orient row_height
  set width [[$inst getMaster] getWidth]
  if {$cursor_x + $width > $start_x + $group_width} {
    set cursor_x $start_x
    incr cursor_y $row_height
  }
  $inst setOrient [dict get $row_orient $cursor_y]
  $inst setLocation $cursor_x $cursor_y
  $inst setPlacementStatus PLACED
  incr cursor_x $width
}

set table [open [file join [file dirname $::env(STAGE_OUTPUT)] spares.tsv] w]
puts $table "name\tmaster\tx\ty\tgroup"
set count 0
set area 0.0
set index 0
foreach site $sites {
  lassign $site x y label
  set group [format "g%02d" $index]
  set start_x [expr {$core_x + round(($x - $group_width / 2.0 - $core_x) / $site_width) * $site_width}]
  set start_x [expr {max($core_x, $start_x)}]
  set cursor_x $start_x
  set cursor_y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
  set cursor_y [expr {min($cursor_y, $core_top - ($group_rows - 1) * $row_height)}]

  set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo_0]
  set tie_net [odb::dbNet_create $block spare_${group}_tielo]
  [$tie findITerm L] connect $tie_net
  place_cell $tie
  set members [list $tie]

  foreach {kind master_name number} $::env(SPARE_MIX) {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
      if {[$master findMTerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie_net
      } else {
        foreach pin [input_pins $master] {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      place_cell $inst
      lappend members $inst
    }
  }

  # Placement repair would give every pin of a shared tie net a tie cell of
  # its own, and may size or remove cells whose outputs are open, so the
  # combinational cells, the tie cell and its net are dont_touch. The
  # flip-flops stay free, since the tree builder cannot connect the clock pin
  # of a dont_touch cell.
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] cell_x cell_y
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] \
      [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] $group]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  $tie_net setDoNotTouch 1
  puts [format "spares: %s at %.1f %.1f um, %s, %d cells" $group [expr {$x / $dbu}] [expr {$y / $dbu}] $label \
    [llength $members]]
  incr index
}
close $table
puts [format "spares: %d groups, %d cells, %.1f um2" $index $count $area]

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
