source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# DETAILED ROUTE
set report_dir [file dirname $::env(STAGE_OUTPUT)]
proc route {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
route $report_dir/route_drc.rpt

# FAULTS LEFT
# A fault that the route leaves sits where a pin is hemmed in, mostly at a
# macro's edge, whose pins lie 144 nm apart on M4 with the macro's own
# supply pins and obstructions beside them. The signal nets named in the
# faults lose their wires, and so do the nets on every pin of a named
# instance within FAULT_REACH um of a fault, so that the neighbouring pins'
# accesses are chosen again together; then the route runs once more. At
# most FAULT_ROUNDS such rounds run while faults are left.
set fault_reach 1.0
set fault_rounds 3
proc faults {report} {
  set faults {}
  if {![file exists $report]} {
    return $faults
  }
  set file [open $report]
  set sources {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend faults [list $sources $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $faults
}
proc fault_nets {faults reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach fault $faults {
    lassign $fault sources x0 y0 x1 y1
    set lx [expr {round(($x0 - $reach) * $dbu)}]
    set ly [expr {round(($y0 - $reach) * $dbu)}]
    set ux [expr {round(($x1 + $reach) * $dbu)}]
    set uy [expr {round(($y1 + $reach) * $dbu)}]
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          set box [$iterm getBBox]
          if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} continue
          set name [$net getName]
          if {$name ni $nets} {
            lappend nets $name
          }
        }
      }
    }
  }
  return $nets
}
for {set round 1} {$round <= $fault_rounds} {incr round} {
  set faults [faults $report_dir/route_drc.rpt]
  if {![llength $faults]} break
  set nets [fault_nets $faults $fault_reach]
  if {![llength $nets]} break
  puts "route again, round $round: [llength $faults] faults, [llength $nets] nets, [lrange $nets 0 9]"
  foreach name $nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route $report_dir/route_drc.rpt
}
check_antennas

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
