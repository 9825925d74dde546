# ============================================================================
# floorplan.tcl : die and core from the synthesized area
# ============================================================================
# The die is SLICE_WIDTH wide, and as tall as the cells, taps and SRAMs
# need at SLICE_UTILIZATION once placement has grown them.

set block  [ord::get_db_block]
set micron [$block getDefUnits]

# ============================================================================
# Area of the netlist
# ============================================================================
# Plain flops are counted as the scan flops that replace them after the
# floorplan, since the swap adds about a quarter to each flop.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ============================================================================
# Die and core
# ============================================================================
# The margin is a whole number of rows and of M4 tracks, so the SRAMs'
# M4 pins on the core's south edge fall on tracks.
set row_height 0.270
set margin     2.160
set width      $::env(SLICE_WIDTH)
set target     [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set tap_share  0.01

set core_width [expr {$width - 2 * $margin}]
set needed     [expr {$cell_area * $::env(SLICE_PLACE_GROWTH) * (1 + $tap_share) + $macro_area}]
set rows       [expr {int(ceil($needed / $target / $core_width / $row_height))}]

# ============================================================================
# Header pin floor
# ============================================================================
# A side edge carries 416 header pins, at least two M4 tracks apart.
set header_pins 416
set pin_rows    [expr {int(ceil($header_pins * 2 * 0.048 / $row_height))}]
if {$rows < $pin_rows} {
  puts "Slice floorplan: height set by the header pins, not by area"
  set rows $pin_rows
}
set height     [expr {$rows * $row_height + 2 * $margin}]

puts [format "Slice floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width [expr {$rows * $row_height}]]

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
