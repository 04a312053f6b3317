# PICTURE OF THE ROUTED LAYOUT
# The top grid on M8 and M9 would cover everything else, so it is hidden.
read_lef $::env(TECH_LEF)
foreach vt $::env(VT_TAGS) {
  read_lef [glob $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $::env(LEF_DIR)/$macro.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/M8 false} -display_option {Layers/V8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} $::env(PICTURE_PNG)
