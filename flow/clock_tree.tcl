source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Clock nets below a driver, down through repeaters but not through clock
# gates, with the register clock pins that each one feeds.
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    lappend found [list $net $sinks]
  }
  return $found
}

# CLOCK WIRES
# The tree is estimated on the layer that its trunks take, not on the
# platform's average, which puts 2.7 times M5's resistance on every clock wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# MACRO CLOCK PINS
# The macros' clock pins are taken off their nets while the tree is built,
# since the builder would put them on a tree of their own, clocked well
# before the registers that they trade data with. Each pin remembers the
# driver of its net (the clock port or a clock gate).
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source [list port [[lindex [$net getBTerms] 0] getName]]
    } else {
      set source [list gate [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    lappend macro_pins [list $iterm $source]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_pins] macro clock pins set aside"

# TREE
# The upper half of the tree gets the builder's double spacing, the leaves
# the default rule.
# The leaf clusters' buffer is set apart from the trunk's, since the leaves
# drive most of the clock pins and carry most of the tree's power.
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half
report_cts

# HANGING ON THE TREE
# A group of clock pins gets a buffer of its own at the group's centre. Each
# net from the parent of the nearest leaf up to the root buffer's output is
# tried as the buffer's input, and the one that brings the pins' clock
# nearest to TARGET (ps, slow corner) is kept; with LATEST set, none later
# than TARGET. Nets driven by a port or a clock gate are never taken, since
# the wire to a far group would slow the whole branch behind an ICGx1.
proc pin_arrival {pins} {
  estimate_parasitics -placement
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest_leaf {nets x y} {
  set nearest ""
  foreach item $nets {
    lassign $item net sinks
    set driver [driver_of $net]
    if {!$sinks || $driver eq ""} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  return $nearest
}

proc parent_of {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} {
    return ""
  }
  [[$driver getInst] findITerm A] getNet
}

proc hang_on_tree {iterms source target name buffer {latest 0}} {
  lassign [centre_of $iterms] x y
  set parent [parent_of [nearest_leaf [tree_nets $source] $x $y]]
  set pins {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $parent
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $buffer -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
  set input [[[driver_of [[lindex $iterms 0] getNet]] getInst] findITerm A]
  set best ""
  set earliest ""
  for {set net $parent} {[parent_of $net] ne ""} {set net [parent_of $net]} {
    $input disconnect
    $input connect $net
    set arrival [pin_arrival $pins]
    puts [format "clock tree: %s from %s, %.1f ps" $name [$net getName] $arrival]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
    if {$latest && $arrival > $target} continue
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts "clock tree: $name, no net brings the clock by $target ps, so the earliest is taken"
    set best $earliest
    set best_arrival $earliest_arrival
    set latest 0
  }
  $input disconnect
  $input connect $best

  # With LATEST, buffers go in series ahead of the group's own while the
  # clock still arrives by TARGET, since the tree's levels lie 40 to 60 ps
  # apart.
  set count 0
  while {$latest} {
    set group_buffer [$input getInst]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [$group_buffer getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${name}_delay -net_name ${name}_delay
    set delay_net [$input getNet]
    set delay_buffer [[driver_of $delay_net] getInst]
    set arrival [pin_arrival $pins]
    if {$arrival > $target} {
      $input disconnect
      $input connect $best
      odb::dbInst_destroy $delay_buffer
      odb::dbNet_destroy $delay_net
      break
    }
    set input [$delay_buffer findITerm A]
    set best_arrival $arrival
    incr count
  }
  if {$count} {
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s, %d pins from %s and %d buffers, %.1f ps against %.1f ps" \
    $name [llength $pins] [$best getName] [expr {$count + 1}] $best_arrival $target]
  return $best_arrival
}

proc source_net {source} {
  if {[lindex $source 0] eq "port"} {
    return [[$::block findBTerm [lindex $source 1]] getNet]
  }
  [[$::block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet
}

# Mean clock arrival at the registers below a net, slow corner.
proc register_arrival {net} {
  estimate_parasitics -placement
  set times {}
  foreach item [tree_nets $net] {
    foreach iterm [[lindex $item 0] getITerms] {
      if {[$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      lappend times [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own for the pins that share a clock, hung
# where their clock arrives with the registers of the same branch. A macro
# clock pin loads 25 fF, so it is kept off the registers' leaves.
set groups [dict create]
foreach item $macro_pins {
  lassign $item iterm source
  dict lappend groups [list [[$iterm getInst] getName] $source] $iterm
}
set targets [dict create]
set index 0
dict for {key iterms} $groups {
  lassign $key name source
  set net [source_net $source]
  if {![dict exists $targets $source]} {
    dict set targets $source [register_arrival $net]
  }
  hang_on_tree $iterms $net [dict get $targets $source] macro_clock_$index $::env(CTS_LEAF_BUFFER)
  incr index
}

# CANDIDATE LINK REGISTERS
# The candidate link is timed against the clock pin, with no repeater flop
# outside the block. cand_credit must leave its register early in the cycle
# for its 650 ps budget in func, but in shift its hold counts from the mean
# arrival, so it gets a branch that brings its clock by CTS_CREDIT_LATENCY.
# The pin registers take an earlier branch still, so that the hold padding
# in front of them, which the input budget pays for, stays short. Hold from
# them into the candidate FIFO is padded instead, on paths with a cycle to
# spare.
proc clock_pins {pattern} {
  lmap cell [get_cells $pattern] { [$::block findInst [get_full_name $cell]] findITerm CLK }
}
set clock_net [[$block findBTerm clk] getNet]
hang_on_tree [clock_pins $::env(CTS_PIN_REGISTERS)] $clock_net $::env(CTS_PIN_LATENCY) candidate_pin_clock $::env(CTS_BUFFER) 1
hang_on_tree [clock_pins $::env(CTS_CREDIT_REGISTERS)] $clock_net $::env(CTS_CREDIT_LATENCY) candidate_credit_clock \
  $::env(CTS_CREDIT_BUFFER) 1

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast
global_connect
write_db $::env(STAGE_OUTPUT)
