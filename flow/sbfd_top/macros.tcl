# ============================================================================
# macros.tcl : scan swap, slice stack, band fence and edge strips
# ============================================================================
# Slice k is named by its generate index and stands k pitches below the
# band, slice 7 on the south edge.

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDefUnits]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set slice   [$db findMaster sbfd_slice]
set slice_h [$slice getHeight]
set grid    [expr {round(0.048 * $micron)}]
set count   $::env(TOP_SLICE_COUNT)
set strip   [expr {round($::env(TOP_STRIP_WIDTH) * $micron)}]
set pitch   [expr {int(ceil(($slice_h + $::env(TOP_CHANNEL_HEIGHT) * $micron) / $grid)) * $grid}]

# ============================================================================
# Scan swap
# ============================================================================
# The scan flops replace the plain ones before the band fence is drawn, so
# that the fence takes them in.
source $::env(TOP_FLOW)/scan_swap.tcl

# ============================================================================
# Slices
# ============================================================================
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index] || $index >= $count || [dict exists $placed $index]} {
    error "slice instance [$inst getName] has no generate index of its own"
  }
  set x [expr {[$die xMin] + $strip}]
  set y [expr {[$die yMin] + ($count - 1 - $index) * $pitch}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set placed $index [$inst getName]
}
if {[dict size $placed] != $count} {
  error "found [dict size $placed] slice instances, expected $count"
}

# ============================================================================
# Band fence
# ============================================================================
# The band's cells stay above the stack. The fence is not exclusive, so
# repair and clock buffers of band nets may join them there.
set band_y [expr {[$die yMin] + $count * $pitch}]
set region [odb::dbRegion_create $block band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $band_y [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region band]

set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TIE* [$master getName]]} continue
  $group addInst $inst
  incr members
}

# ============================================================================
# Edge strips
# ============================================================================
# The strips beside the stack hold the header port buffers alone, which
# are put into this group when they are made. Repair and clock buffers
# are kept out, or legalizing pushes port buffers off their pins' rows.
set strips [odb::dbRegion_create $block strips]
$strips setRegionType EXCLUSIVE
odb::dbBox_create $strips [$core xMin] [$core yMin] [expr {[$die xMin] + $strip}] $band_y
odb::dbBox_create $strips [expr {[$die xMax] - $strip}] [$core yMin] [$core xMax] $band_y
odb::dbGroup_create $strips strips

puts [format "Top floorplan: %d slices at a pitch of %.3f um, %d band cells fenced above %.3f um" \
  $count [expr {$pitch / double($micron)}] $members [expr {$band_y / double($micron)}]]
