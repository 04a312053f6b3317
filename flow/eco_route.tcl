source [file join [file dirname [info script]] load.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# DETAILED ROUTE
# Wires left in place are loaded as they are, so only the nets that the
# repair stripped are routed, and neighbours move only to make way.
set report_dir [file dirname $::env(STAGE_OUTPUT)]
proc route {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}

# A pin that the router finds no way into stops the route (DRT-1231), also
# on nets that the repair never touched. Those nets lose their wires too and
# the route runs again, at most three times.
proc stripped {nets} {
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc blocked_nets {message} {
  set nets {}
  foreach {- name} [regexp -all -inline {net\s+'?([^\s',]+)} $message] {
    lappend nets $name
  }
  foreach {- inst} [regexp -all -inline {inst(?:ance)?\s+'?([^\s',/]+)} $message] {
    set found [[ord::get_db_block] findInst $inst]
    if {$found eq "NULL"} continue
    foreach iterm [$found getITerms] {
      if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}
for {set attempt 1} {[catch {route $report_dir/route_drc.rpt} message]} {incr attempt} {
  set nets [blocked_nets $message]
  puts "route stopped: $message"
  if {$attempt == 3 || ![llength $nets]} {
    puts "Error: the route stopped and no net could be found to strip"
    exit 1
  }
  puts "route again without the wires of [llength $nets] nets: [lrange $nets 0 9]"
  stripped $nets
}

# FAULTS LEFT
set nets {}
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $report
}
if {[llength $nets]} {
  puts "route again: [llength $nets] nets, [lrange $nets 0 9]"
  stripped $nets
  route $report_dir/route_drc.rpt
}
check_antennas

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
