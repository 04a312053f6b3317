source [file join [file dirname [info script]] load.tcl]

# PARASITICS
# The routed database is timed with the SPEF of a sign-off run when one is
# given, so that the figures match that run, and extracted otherwise.
set ::clock_tree_built 1
if {![string match *.odb $::env(STAGE_INPUT)]} {
  puts "no parasitics: $::env(STAGE_INPUT) is a netlist"
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    error "no SPEF at $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
} else {
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
}
read_sdc $::env(SDC_FUNC)

# CELL KINDS
set gate_pattern ICG*
if {[info exists ::env(CLOCK_GATE_CELLS)]} {
  set gate_pattern $::env(CLOCK_GATE_CELLS)
}
set unit_gates {u_cg_*}
if {[info exists ::env(CLOCK_UNIT_GATES)]} {
  set unit_gates $::env(CLOCK_UNIT_GATES)
}

proc cell_kind {master} {
  global kinds gate_pattern
  set name [$master getName]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }
  set kind sink
  if {[string match $gate_pattern $name]} {
    set kind gate
  } elseif {![$master isBlock]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      set kind repeater
    }
  }
  set kinds($name) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# CLOCK NETWORK
# Walk from each clock port through repeaters and clock gates. A sink is
# any other pin on the way: flip-flop and macro clock pins.
set block [ord::get_db_block]
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has no port net for $port"
    }
    lappend clocks [get_name $clock] [$bterm getNet]
  }
}
if {![llength $clocks]} {
  error "no clocks in $::env(SDC_FUNC)"
}

set sinks {}
foreach {clock root} $clocks {
  set queue [list [list $root {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind eq "repeater"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next $gates]
        }
      } elseif {$kind eq "gate"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [concat $gates [list [$inst getName]]]]
        }
      } elseif {$kind eq "sink"} {
        set macro [[$inst getMaster] isBlock]
        lappend sinks [list $clock [pin_name $iterm] $macro $gates]
      }
    }
  }
}

# ARRIVALS
# Late arrivals at the slow corner, with the SDC's derates, from the clock's
# edge at the port. The early mean is printed beside them.
proc arrival {pin {edge max}} {
  global arrivals
  if {![info exists arrivals($pin,$edge)]} {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "timer has no pin $pin"
    }
    set value [get_property $sta_pin arrival_${edge}_rise]
    if {![string is double -strict $value]} {
      error "no clock arrival at $pin"
    }
    set arrivals($pin,$edge) [expr {$value * 1.0}]
  }
  return $arrivals($pin,$edge)
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc summary {label pins} {
  if {![llength $pins]} {
    return [format "  %-30s %6d" $label 0]
  }
  set late [lsort -real [lmap pin $pins {ps [arrival $pin]}]]
  set early [lmap pin $pins {ps [arrival $pin min]}]
  return [format "  %-30s %6d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f  early mean %6.1f ps" $label [llength $late] \
    [lindex $late 0] [mean $late] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] [mean $early]]
}

set unit_time [sta::time_sta_ui 1e-12]
proc ps {value} {
  global unit_time
  return [expr {$value / $unit_time}]
}

foreach {clock root} $clocks {
  set groups [dict create]
  set gate_fanout [dict create]
  set count 0
  foreach sink $sinks {
    lassign $sink sink_clock pin macro gates
    if {$sink_clock ne $clock} continue
    incr count
    set inferred {}
    foreach gate $gates {
      if {![matches_any $gate $unit_gates]} {
        lappend inferred $gate
      }
    }
    if {$macro} {
      set group "macro clock pins"
    } elseif {[llength $inferred]} {
      set group "flip-flops, gated"
    } else {
      set group "flip-flops, free"
    }
    dict lappend groups $group $pin
    dict lappend groups "all sinks" $pin
    if {[llength $gates]} {
      dict lappend gate_fanout [lindex $gates end] $pin
    }
  }
  if {!$count} {
    error "clock $clock reaches no sink"
  }

  puts "clock $clock"
  foreach group {"flip-flops, free" "flip-flops, gated" "macro clock pins" "all sinks"} {
    set values {}
    if {[dict exists $groups $group]} {
      set values [dict get $groups $group]
    }
    puts [summary $group $values]
  }
  if {[dict exists $groups "flip-flops, gated"] && [dict exists $groups "flip-flops, free"]} {
    set means {}
    foreach group {"flip-flops, gated" "flip-flops, free"} {
      lappend means [mean [lmap pin [dict get $groups $group] {ps [arrival $pin]}]]
    }
    puts [format "  gated minus free, mean arrival %+.1f ps" [expr {[lindex $means 0] - [lindex $means 1]}]]
  }

  # FANOUT BY GATE
  set unit_list {}
  set inferred_fanout {}
  dict for {gate values} $gate_fanout {
    if {[matches_any $gate $unit_gates]} {
      lappend unit_list $gate $values
    } else {
      lappend inferred_fanout [llength $values]
    }
  }
  foreach {gate values} $unit_list {
    puts [summary "unit gate $gate" $values]
  }
  set gates [llength $inferred_fanout]
  if {$gates} {
    set sorted [lsort -integer $inferred_fanout]
    set total 0
    foreach fanout $sorted {
      incr total $fanout
    }
    puts [format "  inferred gates %d, sinks each: min %d  median %d  mean %.1f  max %d" $gates [lindex $sorted 0] \
      [lindex $sorted [expr {$gates / 2}]] [expr {double($total) / $gates}] [lindex $sorted end]]
  } else {
    puts "  inferred gates 0"
  }

  # EARLIEST AND LATEST SINKS
  set ranked {}
  foreach sink $sinks {
    lassign $sink sink_clock pin
    if {$sink_clock eq $clock} {
      lappend ranked [list $pin [ps [arrival $pin]]]
    }
  }
  set ranked [lsort -real -index 1 $ranked]
  foreach {label part} [list earliest [lrange $ranked 0 2] latest [lrange $ranked end-2 end]] {
    foreach item $part {
      puts [format "  %-8s %6.1f ps  %s" $label [lindex $item 1] [string map {\\ ""} [lindex $item 0]]]
    }
  }
}
puts "clock report done"
