# LIBRARIES
proc corner_libs {corner} {
  set libs {}
  foreach vt $::env(VT_TAGS) {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      lappend libs $::env(LIB_DIR)/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    lappend libs $::env(VIEW_DIR)/$macro.lib
  }
  return $libs
}

# SETUP REPAIR
# The output ports in REPAIR_SKIP_OUTPUTS are left out of setup repair
# before detailed routing (a false path for setup alone, in the repair
# stage's own session). Such a port's setup is set by its register's clock
# branch, which the tree fixes. The port's driver becomes
# REPAIR_SKIP_DRIVER, which must have the driver's function, and neither it
# nor the register behind it is changed by repair. Sign-off and the final
# stage time the port with the constraints as written.
proc skip_setup_repair {} {
  if {![info exists ::env(REPAIR_SKIP_OUTPUTS)] || $::env(REPAIR_SKIP_OUTPUTS) eq ""} {
    return
  }
  set ports [get_ports $::env(REPAIR_SKIP_OUTPUTS)]
  set_false_path -setup -to $ports
  foreach port $ports {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_name [get_lib_cells -of_objects $cell]] ne $::env(REPAIR_SKIP_DRIVER)} {
        replace_cell $cell [lindex [get_lib_cells */$::env(REPAIR_SKIP_DRIVER)] 0]
      }
      set_dont_touch $cell
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach source [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
          set_dont_touch [get_cells -of_objects $source]
        }
      }
      puts "setup repair leaves [get_full_name $port] out, and keeps [get_full_name $cell] ([get_name [get_lib_cells -of_objects $cell]])"
    }
  }
}

read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}

if {[info exists ::env(LOAD_CORNERS)] && $::env(LOAD_CORNERS) eq "slow fast"} {
  define_corners slow fast
  foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
  foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
} else {
  foreach lib [corner_libs SS] { read_liberty $lib }
}

# DESIGN
if {[info exists ::env(STAGE_INPUT)] && [string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
# Stages that rebuild registers skip the constraints, which would otherwise
# drop the exceptions on the pins they remove.
if {[info exists ::env(LOAD_SDC)] && !$::env(LOAD_SDC)} {
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  return
}
set sdc_file $::env(SDC_FUNC)
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  set sdc_file $::env(SDC_SHIFT)
}
read_sdc $sdc_file
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
