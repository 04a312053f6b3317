# PICTURE
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 $::env(PICTURE_PNG)
