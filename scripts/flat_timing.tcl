# ============================================================================
# flat_timing.tcl : top and slices timed flat, every mode and corner
# ============================================================================
set root [pwd]
set kit  $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

set top_results   [setting FLAT_TOP_RESULTS   $root/build/sbfd_top/results/asap7/sbfd_top/base]
set slice_results [setting FLAT_SLICE_RESULTS $root/build/sbfd_slice/results/asap7/sbfd_slice/base]
set top_netlist   [setting FLAT_TOP_NETLIST   $top_results/6_final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_results/6_final.v]
set top_spef      [setting FLAT_TOP_SPEF      $top_results/6_final.spef]
set slice_spef    [setting FLAT_SLICE_SPEF    $slice_results/6_final.spef]
set report        [setting FLAT_REPORT        $root/build/flat_timing]

# ============================================================================
# Sessions
# ============================================================================
# Each mode and corner gets a session of its own. With both corners in one
# session, each read_spef -corner replaced the parasitics read before it for
# that corner, and the corners' clock latencies mix. FLAT_JOBS sessions run
# side by side, each on one thread and in about 6 GB.
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $report
  set sessions {}
  foreach mode {func shift} {
    foreach corner {SS FF} { lappend sessions [list $mode $corner] }
  }
  set jobs [setting FLAT_JOBS 1]
  set failed {}
  for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
      lassign $session ::env(FLAT_MODE) ::env(FLAT_CORNER)
      set log $report/[join $session _].log
      set command [list [info nameofexecutable] -threads 1 -no_splash -exit [info script] >& $log]
      lappend running [list $session $log [open |$command w] [clock seconds]]
    }
    foreach job $running {
      lassign $job session log channel start
      set status [catch {close $channel}]
      set seconds [expr {[clock seconds] - $start}]
      if {[catch {exec grep {^flat_timing:} $log} lines]} { set lines "flat_timing: $session printed no result" }
      puts "$lines\nflat_timing: $session took $seconds s"
      if {$status} { lappend failed [join $session /] }
    }
  }
  if {[llength $failed]} { fail "[join $failed {, }], logs in $report" }
  puts "flat_timing: PASS, func and shift at SS and FF"
  exit 0
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag    "$mode $corner"

# ============================================================================
# Inputs
# ============================================================================
set sdc $root/constraints/sbfd_top/$mode.sdc
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} { fail "$tag: cannot read $file" }
}

# ============================================================================
# Libraries
# ============================================================================
# The clock gates' CLK to GCLK arcs carry a condition that leaves the
# timer with no rising edge where ENA or SE is held at 1, as SE is in the
# shift mode. The sequential views are therefore read from copies without
# that condition, so the gated registers stay timed.
set views $report/liberty_${mode}_$corner
file mkdir $views
foreach vt {L SL R} {
  set dir $kit/lib/NLDM
  read_liberty $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz

  set sequential asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  set source [open $dir/$sequential]
  set text [read $source]
  close $source
  set copy [open $views/$sequential w]
  puts -nonewline $copy [regsub -all {(combinational_(?:rise|fall);)\s*\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
  close $copy
  read_liberty $views/$sequential
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# ============================================================================
# Netlists
# ============================================================================
if {[catch {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design sbfd_top
} message]} { fail "$tag: $message" }

set slices [get_cells -filter "ref_name == sbfd_slice" *]
if {[llength $slices] != 8} { fail "$tag: [llength $slices] slice instances linked, expected 8" }

# ============================================================================
# Parasitics
# ============================================================================
# ASAP7 has one set of extraction rules, so both corners read the same
# SPEF. Every file goes into the session's one set of parasitics: a read
# with -corner or -name would start a set of its own. The instance paths
# given to -path are read with the netlist's divider, so each file must
# use it too.
proc read_parasitics {file args} {
  set handle [open $file]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] || $divider ne "/"} {
    fail "$file does not divide its names with /"
  }
  read_spef {*}$args $file
}

read_parasitics $top_spef
foreach slice $slices {
  read_parasitics $slice_spef -path [get_full_name $slice]
}

# A driver whose net has no load has no wire to extract, as on the unused
# carry outputs and spare ties. Every other unannotated driver fails.
set annotation $report/${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $text]} {
  fail "$tag: cannot read the annotation summary in $annotation"
}

set list ""
set unloaded 0
set bare {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set list [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $list eq ""} continue
  # An input port that nothing reads, such as the unused low address bits
  # of the register port, is a driver without a load too.
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$list eq "none" && ($net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq "")} {
      incr unloaded
    } else {
      lappend bare $name
    }
    continue
  }
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$list eq "none" && [llength $loads] == 0 && [llength $ports] == 0} {
    incr unloaded
  } else {
    lappend bare $name
  }
}
puts "flat_timing: $tag drivers without parasitics [llength $bare], without loads $unloaded"
foreach name [lrange $bare 0 19] { puts "flat_timing: $tag no parasitics at $name" }

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { fail "$tag: $message" }
set_propagated_clock [all_clocks]

# The SRAM has a typical view only, so it gets twice the cells' derate,
# as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Checks
# ============================================================================
set paths $report/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $paths
report_check_types -max_slew -max_capacitance -violators >> $paths

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "flat_timing: %s setup %.1f ps, hold %.1f ps" $tag $setup $hold]

# ---------------------------------------------------------------- halves of the reach
# The specification aims at 100 ps of setup slack at SS on each half of
# the reach through the link stage, register to register. These are
# figures, not part of the verdict; a half with no path fails the check,
# since the stage or the names it is found by would then be missing.
if {$mode eq "func" && $corner eq "SS"} {
  set stage [get_cells -quiet u_stage.*]
  set band  [get_cells -quiet u_band.*]
  set ports {}
  foreach index {4 5 6 7} {
    set ports [concat $ports [get_pins -quiet "g_slice\\\[$index\\\].u_slice/*"]]
  }
  if {[llength $stage] == 0 || [llength $band] == 0 || [llength $ports] == 0} {
    fail "$tag: cannot find the link stage, the band or the pins of slices 4 to 7"
  }
  set halves [list \
    "band to stage"   [list -from $band  -to $stage] \
    "stage to band"   [list -from $stage -to $band] \
    "slices to stage" [list -through $ports -to $stage] \
    "stage to slices" [list -from $stage -through $ports]]
  set halves_report $report/${mode}_${corner}_halves.rpt
  close [open $halves_report w]
  foreach {half arguments} $halves {
    set path [find_timing_paths -path_delay max {*}$arguments]
    if {[llength $path] == 0} { fail "$tag: no path for the half $half" }
    set slack [get_property [lindex $path 0] slack]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    puts [format "flat_timing: %s half %s: setup %.1f ps at %s" $tag $half $slack $endpoint]
    report_checks -path_delay max {*}$arguments -format full_clock_expanded >> $halves_report
  }
}

set misses {}
if {[llength $bare]} { lappend misses "[llength $bare] nets without parasitics" }
if {$setup < 0} { lappend misses "setup" }
if {$hold  < 0} { lappend misses "hold" }
if {[llength $misses]} { fail "$tag: [join $misses {, }], see $paths and $annotation" }
puts "flat_timing: $tag met"
exit 0
