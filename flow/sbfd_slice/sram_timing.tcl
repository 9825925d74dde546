# ============================================================================
# sram_timing.tcl : slack of the paths through the slice's SRAMs
# ============================================================================
# Run once for each corner, with that corner alone loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set srams  [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 8} {
  error "sram_timing: [llength $srams] SRAMs found, 8 expected"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"]

# Worst slack of the paths that launch from or are captured by the SRAMs
proc sram_slack {delay through} {
  global srams sram_inputs
  if {$through eq "launch"} {
    set paths [find_timing_paths -from $srams -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $sram_inputs -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    error "sram_timing: no $delay path at the SRAMs' $through side"
  }
  set worst ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

proc sram_table {title} {
  puts $title
  puts [format "  %-8s %10s %10s" "side" "setup_ps" "hold_ps"]
  foreach side {launch capture} {
    puts [format "  %-8s %10.1f %10.1f" $side [sram_slack max $side] [sram_slack min $side]]
  }
}

# Worst setup slack from the SRAMs into each unit that reads them
proc sram_readers {} {
  global srams
  set worst [dict create]
  foreach path [find_timing_paths -from $srams -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set unit [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
    set value [get_property $path slack]
    if {![dict exists $worst $unit] || $value < [dict get $worst $unit]} {
      dict set worst $unit $value
    }
  }
  dict for {unit value} $worst {
    puts [format "  reader %-12s setup %8.1f ps" $unit $value]
  }
}

sta::redirect_file_begin $::env(REPORT_FILE)
puts "==== $::env(DESIGN_NAME) SRAM paths, corner $corner, [llength $srams] SRAMs"
sram_table "with the constraints' SRAM derates"
sram_readers

# No port path may pass an SRAM, since the top times the slice by its views.
set port_paths [concat \
  [find_timing_paths -from $srams -to [all_outputs] -path_delay max -group_path_count 1] \
  [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay max -group_path_count 1]]
puts "  port paths through the SRAMs: [llength $port_paths]"

# The kit's own slow-down of a clocked output from TT to this corner, taken
# from the flops' clock-to-output tables, applied on top of the typical view.
if {[info exists ::env(SRAM_CORNER_SCALE)]} {
  set scale $::env(SRAM_CORNER_SCALE)
  set_timing_derate -early [expr {0.90 * $scale}] -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late  [expr {1.10 * $scale}] -cell_delay [get_lib_cells */fakeram_256x64]
  puts ""
  sram_table "with the SRAM's access scaled by $scale, derates 0.90 and 1.10 on top"
  sram_readers
  puts ""
  report_checks -from $srams -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
