# West and east pins run south to north, north and south pins west to east.
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "pin $name has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    if {[$box xMin] == [$die xMin]} {
      lappend rows [list west $y $name [[$box getTechLayer] getName]]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend rows [list east $y $name [[$box getTechLayer] getName]]
    } elseif {[$box yMax] == [$die yMax]} {
      lappend rows [list north $x $name [[$box getTechLayer] getName]]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend rows [list south $x $name [[$box getTechLayer] getName]]
    } else {
      error "pin $name touches no edge of the die"
    }
  }

  set out [open $path w]
  puts $out "edge,order,pin,layer,position_um"
  foreach edge {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge position name layer
      puts $out [format "%s,%d,%s,%s,%.3f" $edge [incr order] $name $layer $position]
    }
  }
  close $out
  puts "pin order: [llength $rows] signal pins"
}
