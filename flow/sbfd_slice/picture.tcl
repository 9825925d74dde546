# ============================================================================
# picture.tcl : layout picture of a slice DEF
# ============================================================================
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $kit/fakeram_256x64.lef
read_def $::env(SLICE_DEF)

# The M5 and M6 straps would hide the cells, so only M1 to M4 are drawn.
save_image -resolution 0.1 \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(SLICE_IMAGE)
