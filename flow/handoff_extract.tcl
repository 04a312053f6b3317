# LAYOUT FROM THE DEF
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
read_def $::env(HANDOFF_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Take the platform's via
# values (kilohm) as sign-off does, or every via counts as a short.
set tech [ord::get_db_tech]
set via_count 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohm]} {
    [$tech findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
    incr via_count
  }
}
close $rc_file
if {$via_count < 8} {
  error "found $via_count via resistances in $::env(PLATFORM_DIR)/setRC.tcl, expected V1 to V8"
}

# EXTRACTION
# The kit has one set of rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
