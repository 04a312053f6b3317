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

# ORDER BY LOCATION
# A chain runs up and down columns of COLUMN um from west to east, starting
# and ending near the south edge where its ports are.
set column 6.0
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($x / 1000.0 / $::column)}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc by_x {insts} {
  lmap item [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }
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

set chains [list [end_safely [serpentine [dict get $flops fe_clk]]]]
set core_flops [by_x [dict get $flops clk]]
set count $::env(SCAN_CHAINS_CORE)
set total [llength $core_flops]
for {set i 0} {$i < $count} {incr i} {
  set first [expr {$i * $total / $count}]
  set last [expr {($i + 1) * $total / $count - 1}]
  lappend chains [end_safely [serpentine [lrange $core_flops $first $last]]]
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
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$index\]" $previous
  puts [format "chain %d: %d flops, %s to %s" $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

write_db $::env(STAGE_OUTPUT)
