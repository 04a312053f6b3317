source [file join [file dirname [info script]] load.tcl]

# Bus bits are kept together and in ascending order along their edge.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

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

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

write_db $::env(STAGE_OUTPUT)
