source [file join [file dirname [info script]] load.tcl]
source $::env(KIT_UPDATE_DIR)/setRC.tcl

# FINAL VIEWS
set stem [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $stem.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $stem.v

# EXTRACTED TIMING AT THE NEW CAPACITANCE
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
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
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  foreach corner {slow fast} {
    puts [format "mode %s corner %s setup %.1f hold %.1f" $mode $corner [worst $corner max] [worst $corner min]]
  }
}
read_sdc $::env(SDC_FUNC)
report_checks -path_delay max -path_group clk -group_path_count 5 -format full -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
