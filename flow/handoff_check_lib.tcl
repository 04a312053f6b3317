# PROBE
# One instance of the block with only the probed port and its clock wired,
# read against the three written views.
set port $::env(HANDOFF_PROBE_PORT)
set clock_port $::env(HANDOFF_PROBE_CLOCK)
set probe $::env(HANDOFF_WORK)/probe.v
set file [open $probe w]
puts $file "module handoff_probe ($clock_port, $port);"
puts $file "  input $clock_port;"
puts $file "  output $port;"
puts $file "  $::env(DESIGN) u_block (.$clock_port\($clock_port\), .$port\($port\));"
puts $file "endmodule"
close $file

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_LIB_DIR)/$::env(DESIGN)_$corner.lib
}
read_verilog $probe
link_design handoff_probe

# The load is the SDC's, and 40 ps is about the slew that the SDC's driver
# gives the clock port.
create_clock -name probe_clock -period 1000 [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_input_transition 40 [get_ports $clock_port]
set_load 10 [get_ports $port]
set_output_delay -clock probe_clock 0 [get_ports $port]

# CLOCK TO OUTPUT BY CORNER
set faults 0
foreach side {max min} {
  set times {}
  foreach corner $corners {
    set path [find_timing_paths -corner $corner -path_delay $side -to [get_ports $port]]
    if {[llength $path] != 1} {
      error "no $side path to $port at the $corner corner"
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend times $arrival
    puts [format "%s %s %s %.1f ps" $port $side $corner $arrival]
  }
  lassign $times slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    puts [format "FAIL %s %s: slow %.1f, typical %.1f, fast %.1f ps are not in order" $port $side $slow $typical $fast]
    incr faults
  }
}
if {$faults} {
  error "the Liberty views are not ordered slow, typical, fast"
}
puts "Liberty views ordered slow > typical > fast at $port"
