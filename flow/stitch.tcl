source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# CLOCK DOMAINS
# Follows a flop's clock back through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {fe_clk {} clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "[$inst getName] is clocked from neither clk nor fe_clk"
  }
  dict lappend flops $port $inst
}

# ORDER BY CLOCK GROUP AND LOCATION
# A hop between flip-flops on different clock nets takes the skew between
# their branches into its hold check, and such hops took 5,221 of r09's hold
# buffers against 69 on hops within one net. The flip-flops are therefore
# taken in groups that share the net on their clock pin (one register gate),
# and only the groups are ordered by location. A group larger than
# GROUP_SIZE (the ungated registers of a unit) is halved along its longer
# side until each part fits, so that a part stays within one or two leaves
# of the tree built later.
set dbu [$block getDbUnitsPerMicron]
set group_size 32
set column 6.0

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc split_group {insts} {
  if {[llength $insts] <= $::group_size} {
    return [list $insts]
  }
  set xs [lmap inst $insts { lindex [location $inst] 0 }]
  set ys [lmap inst $insts { lindex [location $inst] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap inst $insts { list [lindex [location $inst] $axis] $inst }]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
  set high [lmap item [lrange $keyed $half end] { lindex $item 1 }]
  concat [split_group $low] [split_group $high]
}

proc clock_groups {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set parts {}
  dict for {net members} $groups {
    foreach part [split_group $members] {
      lappend parts [list {*}[centre $part] $part]
    }
  }
  return $parts
}

# Within a part the order is nearest neighbour from where the chain stands.
proc walk {insts x y} {
  set left $insts
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [location [lindex $left $i]] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [location $inst] x y
  }
  return $order
}

# The parts are cut into COUNT strips of equal flip-flop count from west to
# east, and each strip runs up and down an even number of columns, so that
# it starts and ends near the scan pins on the south edge. The strips are
# then joined and cut again into chains of exactly equal count.
proc order_domain {insts count} {
  set parts [lsort -real -index 0 [clock_groups $insts]]
  set total [llength $insts]
  set strips [lrepeat $count {}]
  set before 0
  foreach part $parts {
    set size [llength [lindex $part 2]]
    set strip [expr {min($count - 1, int(($before + $size / 2.0) * $count / $total))}]
    lset strips $strip [concat [lindex $strips $strip] [list $part]]
    incr before $size
  }

  set order {}
  foreach strip $strips {
    if {![llength $strip]} continue
    set xs [lmap part $strip { lindex $part 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1.0)}]
    set columns [expr {max(2, 2 * round($width / $::column / 2.0))}]
    set keyed {}
    foreach part $strip {
      lassign $part x y members
      set band [expr {min($columns - 1, int(($x - $west) / $width * $columns))}]
      lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $members]
    }
    set x $west
    set y 0.0
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      set walked [walk [lindex $item 2] $x $y]
      lassign [location [lindex $walked end]] x y
      lappend order {*}$walked
    }
  }

  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}

# A synchronizer's first stage may go metastable, so it never drives a scan output.
proc first_stage {inst} {
  regexp {sync[^.]*\.stage1} [$inst getName]
}

proc end_safely {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last]]} {
    incr last -1
  }
  set tail [lindex $chain $last]
  concat [lreplace $chain $last $last] [list $tail]
}

set chains {}
foreach chain [concat [order_domain [dict get $flops fe_clk] 1] [order_domain [dict get $flops clk] $::env(SCAN_CHAINS_CORE)]] {
  lappend chains [end_safely $chain]
}

# STITCHING
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs leave synthesis driven by a tie cell through a port
# buffer; the buffer's input is moved to the chain's last flop.
proc drive_port {name net} {
  set port [port_net $name]
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "scan output $name is driven by [$driver getName], not a port buffer"
    }
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    return
  }
  error "scan output $name has no driver"
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set crossings 0
  set length 0.0
  set last_inst ""
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    if {$last_inst ne ""} {
      if {[[$inst findITerm CLK] getNet] ne [[$last_inst findITerm CLK] getNet]} {
        incr crossings
      }
      lassign [location $inst] x y
      lassign [location $last_inst] last_x last_y
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_inst $inst
  }
  drive_port "scan_out\[$index\]" $previous
  puts [format "chain %d: %d flops, %d hops between clock nets, %.0f um of hops, %s to %s" $index [llength $chain] \
    $crossings $length [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

write_db $::env(STAGE_OUTPUT)
