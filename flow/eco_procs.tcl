# TOUCHED NETS
proc signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc strip_wires {nets} {
  foreach net $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# LEGALIZATION
# Every cell but those given is locked, so that only these move, and set
# free again after.
proc legalize_only {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# DETAILED ROUTE
# Wires left in place are loaded as they are, so only stripped nets are
# routed, and neighbours move only to make way. A pin that the router finds
# no way into stops the route (DRT-1231), also on nets that the ECO never
# touched: those nets lose their wires too and the route runs again, at most
# three times. Nets left in faults are routed once more.
proc route {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}

proc named_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net\s+'?([^\s',]+)} $message] {
    if {[set net [$block findNet $name]] ne "NULL"} {
      lappend nets $net
    }
  }
  foreach {- name} [regexp -all -inline {inst(?:ance)?\s+'?([^\s',/]+)} $message] {
    if {[set inst [$block findInst $name]] ne "NULL"} {
      lappend nets {*}[signal_nets [list $inst]]
    }
  }
  return [lsort -unique $nets]
}

proc route_stripped {report} {
  for {set attempt 1} {[catch {route $report} message]} {incr attempt} {
    puts "route stopped: $message"
    set nets [named_nets $message]
    if {$attempt == 3 || ![llength $nets]} {
      puts "Error: the route stopped and no net could be found to strip"
      exit 1
    }
    puts "route again without the wires of [llength $nets] nets"
    strip_wires $nets
  }
  set nets {}
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets [[ord::get_db_block] findNet $name]
        }
      }
    }
    close $file
  }
  if {[llength $nets]} {
    set nets [lsort -unique $nets]
    puts "route again: [llength $nets] nets in faults"
    strip_wires $nets
    route $report
  }
  check_antennas
}
