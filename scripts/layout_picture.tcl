# ============================================================================
# layout_picture.tcl : small picture of a routed DEF
# ============================================================================
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $kit/fakeram_256x64.lef
if {[info exists ::env(LAYOUT_LEFS)]} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

# The upper layers would hide the cells, so only M1 to M3 are drawn.
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(LAYOUT_IMAGE)
