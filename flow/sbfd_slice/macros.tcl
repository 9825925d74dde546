# ============================================================================
# macros.tcl : SRAM row along the south edge
# ============================================================================
# Each bank's two macros face each other across a channel, column 0 in MY
# on the west and column 1 in R0 on the east, so that both pin edges open
# into the channel. The four pairs abut back to back in bank order and are
# centred under the matcher, in the middle of the core.

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_w [expr {[$core dx] / double($micron)}]

set site_width 0.054
set channel    $::env(SLICE_SRAM_CHANNEL)

# ============================================================================
# Find the SRAMs
# ============================================================================
set pairs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  if {![regexp {u_bank(\d+)_col(\d+)} [$inst getName] -> bank column]} {
    error "SRAM [$inst getName] has no bank and column in its name"
  }
  dict set pairs $bank $column $inst
  set macro_w [expr {[$master getWidth] / double($micron)}]
}

if {[dict size $pairs] == 0} {
  puts "Slice SRAMs: none in the netlist"
  return
}

# ============================================================================
# Place the pairs
# ============================================================================
set pair_w [expr {2 * $macro_w + $channel}]
set row_w  [expr {[dict size $pairs] * $pair_w}]
set sites  [expr {round(($core_w - $row_w) / 2 / $site_width)}]
set x      [expr {$core_x + $sites * $site_width}]

foreach bank [lsort -integer [dict keys $pairs]] {
  set west [dict get $pairs $bank 0]
  set east [dict get $pairs $bank 1]
  place_macro -macro_name [$west getName] -location [list $x $core_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_w + $channel}] $core_y] \
    -orientation R0 -exact
  $west setPlacementStatus LOCKED
  $east setPlacementStatus LOCKED
  puts [format "Slice SRAMs: bank %d at x %.3f um, channel %.2f um" $bank $x $channel]
  set x [expr {$x + $pair_w}]
}
