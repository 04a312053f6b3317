source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that the res_ and smp_
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)

# PORT BUFFERS
# Every input gets a buffer at its pin, the resets too, which otherwise meet
# their synchronizers straight from the pin. The command skips an input under
# case analysis, so scan_en's is lifted first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# SCAN ENABLE DEPTH
# Shift times scan_en against the mean clock arrival, and an SE pin meets hold
# there only behind about three repeaters. Placement repair leaves a few SE
# pins on the first nets of the tree, so each is moved to the nearest tree net
# of the port's polarity that lies at least four repeaters deep.
set scan_enable_depth 4
set block [ord::get_db_block]
set queue [list [list [[$block findBTerm scan_en] getNet] 0 0]]
set shallow_pins {}
set deep_nets {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth inverted
  if {$depth >= $scan_enable_depth && !$inverted} {
    lappend deep_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ [$lib_cell is_inverter]}]]
        }
      }
    } elseif {$depth < $scan_enable_depth} {
      lappend shallow_pins $iterm
    }
  }
}
foreach iterm $shallow_pins {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach net $deep_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
  puts "scan_en: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$nearest getName]"
}

# REPAIR
# Both corners are loaded. The macros have a typical view only, derated by
# 10%, and ask 50 ps of hold on every input, which hold repair pads at the
# fast corner without breaking setup at the slow one. scan_en is constant
# in both modes, so the timer sees no slew on its buffer tree while sign-off
# checks it: its case analysis stays lifted while slew is repaired.
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS) -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
skip_setup_repair
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Hold repair keeps the setup margin too. Without it, the padding behind the
# candidate link's early pin registers was stacked for three endpoints along
# one decode path and left it 22 ps of setup at sign-off.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)

# HOLD PADDING ON THE LINK'S INPUTS
# The candidate link's input budget counts from the clock pin, so the hold
# padding in front of its pin registers is paid for at SS out of the 650 ps
# budget. Where HOLD_PAD_REGISTERS names registers, their padding is laid
# again from HOLD_PAD_BUFFERS alone: an SLVT buffer is 1.7 times slower at
# SS than at FF, an RVT one 2.0 times (BUFx4, 10 ps slew, 5.8 fF).
set pad_registers [expr {[info exists ::env(HOLD_PAD_REGISTERS)] ? $::env(HOLD_PAD_REGISTERS) : ""}]
if {$pad_registers ne ""} {
  set padding {}
  foreach register [get_cells $pad_registers] {
    set data_pin [get_pins [get_full_name $register]/D]
    while {1} {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"] 0]
      if {$driver eq "" || ![string match hold* [get_full_name [get_cells -of_objects $driver]]]} break
      set buffer [get_cells -of_objects $driver]
      lappend padding $buffer
      set data_pin [get_pins [get_full_name $buffer]/A]
    }
  }
  puts "hold padding: [llength $padding] buffers taken out in front of $pad_registers"
  remove_buffers $padding
  set other_buffers {}
  foreach cell [get_lib_cells {*/BUF*_ASAP7_75t_* */HB*_ASAP7_75t_*}] {
    if {![string match $::env(HOLD_PAD_BUFFERS) [get_name $cell]]} {
      lappend other_buffers $cell
    }
  }
  set_dont_use $other_buffers
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
  unset_dont_use $other_buffers
  set_dont_use $::env(DONT_USE_CELLS)
}

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -scene $corner -path_delay min_max -format slack_only -digits 1
}
report_checks -path_delay max -path_group clk -group_path_count 5 -format full -digits 1
report_clock_latency -corner slow
report_clock_skew -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
