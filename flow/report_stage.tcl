source [file join [file dirname [info script]] load.tcl]

# PARASITICS BY STAGE
set stage $::env(REPORT_STAGE)
if {$stage ni {floorplan macros pins grid scan gplace stitch place}} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set ::clock_tree_built 1
}
if {$stage in {route final}} {
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
} elseif {$stage in {groute fill}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $::env(REPORT_SDC)

# SLACK BY CORNER
proc worst {corner delay} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
puts "stage $stage mode $::env(MODE)"
foreach corner {slow fast} {
  puts [format "%s setup %.1f hold %.1f" $corner [worst $corner max] [worst $corner min]]
}
report_tns -max -digits 1
report_tns -min -digits 1

# CLOCKS
if {[info exists ::clock_tree_built]} {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}

# SIZE
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d area %.0f um2" $cells $area]
report_design_area
