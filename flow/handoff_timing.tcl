# ONE CORNER ALONE
# Each corner is loaded in a session of its own. With several corners
# loaded, a fast view took the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach vt $::env(VT_TAGS) {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The macros have a typical view only, which stands for every corner.
foreach macro $::env(MACROS) {
  read_liberty $::env(HANDOFF_VIEW_DIR)/$macro.lib
}

# ROUTED DESIGN
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# TIMING MODEL
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name $::env(DESIGN)_$::env(HANDOFF_CORNER_NAME) -cell_name $::env(DESIGN) $::env(HANDOFF_LIB)
