# LAYOUT FROM THE DEF
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}

# EVERY CORNER
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt $::env(VT_TAGS) {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty -corner $corner $::env(LIB_DIR)/asap7sc7p5t_${name}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $::env(HANDOFF_VIEW_DIR)/$macro.lib
  }
}
read_def $::env(HANDOFF_DEF)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# CONSTRAINTS AS TIMED
# Each port budget is put on the register whose clock arrives nearest the
# mean at all three corners, so the written file needs no helper procedure.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
