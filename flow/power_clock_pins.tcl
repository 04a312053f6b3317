# INPUTS OF THE SIGN-OFF RUN
# The Liberty list, layout, parasitics and activity are taken from the run's
# own power script, so that this run starts from exactly what sign-off read.
set run [file normalize $::env(POWER_RUN)]
set out [file normalize $::env(POWER_OUT)]
file mkdir $out

namespace eval ::so {}
set power_script $run/power/power.tcl
if {![file readable $power_script]} {
  puts "Error: no power script at $power_script"
  exit 1
}
set handle [open $power_script]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $handle
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    puts "Error: $power_script sets no ::so::$name"
    exit 1
  }
}
foreach path [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate $run/power/ports.sdc]] {
  if {![file readable $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}

# DESIGN, PARASITICS, ACTIVITY
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $::so::annotate

# WHOLE DESIGN
# Macros count with their Liberty alone here; sign-off adds its per-macro
# figure on top of that.
set scene [sta::cmd_scene]
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0 macro 0.0 instances 0]
set flops {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict set sums internal [expr {[dict get $sums internal] + $internal}]
  dict set sums switching [expr {[dict get $sums switching] + $switching}]
  dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
  dict set sums total [expr {[dict get $sums total] + $total}]
  dict incr sums instances
  if {[[[ord::get_db] findMaster $cell] isBlock]} {
    dict set sums macro [expr {[dict get $sums macro] + $total}]
  }
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    lappend flops [list $inst $cell $internal]
  }
}

set summary [open $out/power_check.tsv w]
puts $summary "item\tvalue"
puts $summary "run\t$run"
dict for {key value} $sums {
  puts $summary "$key\t$value"
}
puts $summary "flops\t[llength $flops]"
close $summary
puts "reproduced: [format %.4f [expr {[dict get $sums total] * 1e3}]] mW over [dict get $sums instances] instances, [llength $flops] flip-flops"

# DATA SIDE OF EVERY FLIP-FLOP
# Only the transition density is set to zero. The clock pin's internal power
# tables depend on the states of D, SE, SI and QN, so their duty is kept as
# the workload gave it.
proc quiet_data_pins {flops keep_duty} {
  set missing 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    foreach port {D SI SE QN} {
      set pin [get_pins -quiet -of_objects $inst -filter "name == $port"]
      if {$pin eq ""} {
        continue
      }
      set name [string map {\\ {} / .} [get_full_name $pin]]
      if {![info exists ::so::activity($name)]} {
        incr missing
        continue
      }
      set duty [expr {$keep_duty ? [lindex $::so::activity($name) 1] : 0.0}]
      sta::set_power_pin_activity $pin 0 $duty
    }
  }
  return $missing
}

proc clock_pin_power {flops scene} {
  set values {}
  foreach flop $flops {
    lappend values [lindex [sta::instance_power [lindex $flop 0] $scene] 0]
  }
  return $values
}

set missing [quiet_data_pins $flops 1]
if {$missing} {
  puts "Error: $missing data pins of flip-flops have no activity in $::so::annotate"
  exit 1
}
set clock_pin [clock_pin_power $flops $scene]

# Held at zero as well, for the spread that the state tables give.
quiet_data_pins $flops 0
set clock_pin_zero [clock_pin_power $flops $scene]

set table [open $out/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w\tclock_pin_zero_duty_w"
foreach flop $flops one $clock_pin zero $clock_pin_zero {
  lassign $flop inst cell internal
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $internal $one $zero] \t]
}
close $table

set sum 0.0
foreach value $clock_pin {
  set sum [expr {$sum + $value}]
}
puts "clock pins: [format %.4f [expr {$sum * 1e3}]] mW over [llength $flops] flip-flops"
