source [file join [file dirname [info script]] load.tcl]

# Bus bits are kept together and in ascending order along their edge.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

if {$::env(PIN_ORDER) eq ""} {
  # WEST: FRONT END
  set_io_pin_constraint -region left:* -pin_names [concat fe_clk fe_rst_n smp_valid smp_window smp_accept [bus_bits smp_data 64]]
  set_io_pin_constraint -group -order -pin_names [bus_bits smp_data 64]

  # NORTH: CORE CLOCK AND CANDIDATE LINK
  set_io_pin_constraint -region top:* -pin_names [concat clk rst_n cand_valid cand_credit [bus_bits cand_data 48]]
  set_io_pin_constraint -group -order -pin_names [bus_bits cand_data 48]

  # EAST: RESULTS
  set_io_pin_constraint -region right:* -pin_names [concat res_valid res_ready [bus_bits res_data 64]]
  set_io_pin_constraint -group -order -pin_names [bus_bits res_data 64]

  # SOUTH: SCAN
  set_io_pin_constraint -region bottom:* -pin_names [concat scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
} else {
  # ORDER BY EDGE
  set regions {west left north top east right south bottom}
  set edges {}
  set file [open $::env(PIN_ORDER)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} continue
    lassign [split $line ,] edge order pin
    if {![dict exists $regions $edge]} {
      error "pin order: unknown edge in '$line'"
    }
    dict lappend edges $edge [list $order $pin]
  }
  close $file
  dict for {edge entries} $edges {
    set pins {}
    foreach entry [lsort -integer -index 0 $entries] {
      lappend pins [lindex $entry 1]
    }
    set_io_pin_constraint -region [dict get $regions $edge]:* -pin_names $pins
    set_io_pin_constraint -group -order -pin_names $pins
  }
}

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

write_db $::env(STAGE_OUTPUT)
