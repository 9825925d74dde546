# ============================================================================
# sbfd_slice_synth.tcl : slice synthesis at the slow corner
# ============================================================================
# Run as: gatesyn tools/sbfd_slice_synth.tcl ROOT OUT THREADS

lassign $argv root out threads
set kit $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
# The first file sets the time unit, so the cells come before the SRAM.
foreach vt {L SL R} {
  set dir $kit/lib/NLDM
  read_liberty $dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $kit/lef/fakeram_256x64.lef
flow_source $kit/setRC.tcl

# DFFHQx4 has no scan twin, and the wide SRAM shape is withdrawn.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* fakeram_256x128}

# ============================================================================
# Register policy
# ============================================================================
# Registers keep their names and number, and store the value the RTL
# names, so that the rtl check pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================
set sources [list $root/rtl/sbfd_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ni {sbfd_pkg.sv sbfd_top.sv}} {
    lappend sources $file
  }
}
read_rtl -top sbfd_slice -unit_per_file {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/sbfd_slice/func.sdc

synthesize -effort high

# ============================================================================
# Results
# ============================================================================
report_results
report_design_area
write_netlist $out/sbfd_slice.v
