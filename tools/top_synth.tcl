# ============================================================================
# top_synth.tcl : top and band synthesis at the slow corner
# ============================================================================
# Run as: gatesyn tools/top_synth.tcl ROOT OUT THREADS SLICE_LIB

lassign $argv root out threads slice_lib
set kit $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
# The first file sets the time unit, so the cells come before the slice.
foreach vt {L SL R} {
  set dir $kit/lib/NLDM
  read_liberty $dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Until the slice has a view of its own, its ports are taken from the RTL
# and paths into it are not timed.
if {[file exists $slice_lib]} {
  read_liberty $slice_lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $kit/setRC.tcl

set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ============================================================================
# Register policy
# ============================================================================
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================
# The band and the link stage stay modules of their own until the netlist is
# written, so that every one of their cells carries the u_band or u_stage
# path that the floorplan fences.
set sources [list $root/rtl/sbfd_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ne "sbfd_pkg.sv"} {
    lappend sources $file
  }
}
read_rtl -top sbfd_top -blackbox sbfd_slice -unit_per_file {*}$sources
set_keep_hierarchy sbfd_band
set_keep_hierarchy sbfd_link_stage
read_sdc -read_dir /opt/signoff $root/constraints/sbfd_top/func.sdc

synthesize -effort high

# ============================================================================
# Results
# ============================================================================
report_results
report_cell_usage
report_design_area
write_netlist -flat -paths $out/sbfd_top.v
