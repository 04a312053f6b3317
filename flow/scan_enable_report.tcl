# LIBRARIES
# Sign-off times the clock gates from its own copy of the sequential Liberty,
# so that copy is read from the run folder wherever the run has one.
set run $::env(SCAN_ENABLE_RUN)
set corner $::env(SCAN_ENABLE_CORNER)
suppress_message STA 1212
foreach vt $::env(VT_TAGS) {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] name date
    set lib [lindex [glob $::env(LIB_DIR)/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib*] 0]
    set lib [file normalize $lib]
    if {[file readable $run/liberty$lib]} {
      set lib $run/liberty$lib
    }
    read_liberty $lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $::env(VIEW_DIR)/$macro.lib
}

# LAYOUT
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
read_def $::env(SCAN_ENABLE_DEF)

# PARASITICS AND CONSTRAINTS
# The SPEF goes in before the SDC, whose port budgets count from the mean
# clock arrival that the parasitics give.
set spef $run/parasitics/$corner.spef
if {![file readable $spef]} {
  error "no SPEF at $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)

# SCAN ENABLE NETWORK
# Walk from the port through buffers and inverters. Every other input pin on
# the way is a sink: the SE pin of a flip-flop or of a clock gate.
proc repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeaters($name) [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
  }
  return $repeaters($name)
}

set block [ord::get_db_block]
set root [[$block findBTerm scan_en] getNet]
set queue [list [list $root 0]]
set tree_pins {}
set sinks [dict create]
set buffers 0
set inverters 0
set depth 0
set fanouts {}
set port_sinks 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend tree_pins $pin
      continue
    }
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [$inst getMaster]
    if {[repeater $master]} {
      lappend tree_pins $pin
      if {[[lindex [get_lib_cells */[$master getName]] 0] is_inverter]} {
        incr inverters
      } else {
        incr buffers
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$level + 1}]]
        }
      }
    } else {
      set kind other
      if {[string match ICG* [$master getName]]} {
        set kind gate
      } elseif {[string match SDF* [$master getName]]} {
        set kind flop
      }
      dict lappend sinks $kind [list $pin $level]
      if {$level == 0} {
        incr port_sinks
      }
    }
  }
  lappend fanouts $loads
  set depth [expr {max($depth, $level)}]
}

# FIGURES
proc ps {value} {
  return [expr {$value / [sta::time_sta_ui 1e-12]}]
}

proc pin_figure {pin property} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "timer has no pin $pin"
  }
  set value [get_property $sta_pin $property]
  if {![string is double -strict $value]} {
    error "no $property at $pin"
  }
  return [ps $value]
}

proc ranked {pins property} {
  set values [lmap pin $pins {list [pin_figure $pin $property] [string map {\\ ""} $pin]}]
  return [lsort -real -index 0 $values]
}

puts "scan enable corner $corner"
puts [format "  shift mode     setup %+8.1f ps  hold %+7.1f ps" \
  [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
puts [format "  tree           %d buffers, %d inverters, up to %d deep, fanout at most %d, %d SE pins on the port's own net" \
  $buffers $inverters $depth [tcl::mathfunc::max {*}$fanouts] $port_sinks]
foreach {kind label} {flop "flip-flop SE" gate "clock gate SE" other "other pins"} {
  if {![dict exists $sinks $kind]} {
    if {$kind ne "other"} {
      error "scan_en reaches no $label pin"
    }
    continue
  }
  set pins [lmap sink [dict get $sinks $kind] {lindex $sink 0}]
  set depths [dict create]
  foreach sink [dict get $sinks $kind] {
    dict set depths [string map {\\ ""} [lindex $sink 0]] [lindex $sink 1]
  }
  set setup [ranked $pins slack_max]
  set hold [ranked $pins slack_min]
  set slew [lindex [ranked $pins slew_max] end]
  set misses 0
  foreach item $hold {
    if {[lindex $item 0] < 0} {
      incr misses
    }
  }
  puts [format "  %-14s %5d pins behind %d to %d repeaters  setup %+8.1f ps  hold %+7.1f ps (%d below 0)  slew %5.1f ps" \
    $label [llength $pins] [tcl::mathfunc::min {*}[dict values $depths]] [tcl::mathfunc::max {*}[dict values $depths]] \
    [lindex $setup 0 0] [lindex $hold 0 0] $misses [lindex $slew 0]]
  foreach item [lrange $hold 0 2] {
    lassign $item value pin
    puts [format "    hold %+7.1f ps  depth %2d  %s" $value [dict get $depths $pin] $pin]
  }
  puts [format "    slew %5.1f ps  depth %2d  %s" [lindex $slew 0] [dict get $depths [lindex $slew 1]] [lindex $slew 1]]
}
set slew [lindex [ranked $tree_pins slew_max] end]
puts [format "  %-14s %5d pins  slew %5.1f ps at %s" "tree" [llength $tree_pins] {*}$slew]

# WORST PATHS
report_checks -from [get_ports scan_en] -path_delay min -format full -fields {slew cap fanout} -digits 1
report_checks -from [get_ports scan_en] -path_delay max -format full -fields {slew cap fanout} -digits 1
puts "scan enable report done"
