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
# The signal nets named in the faults that the route left lose their wires
# and are routed once more around the rest.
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
