# ============================================================================
# global_place_finish.tcl : scan stitch and fence release
# ============================================================================
source $::env(TOP_FLOW)/scan_stitch.tcl

# ============================================================================
# Band and link stage fences
# ============================================================================
# The fences bring the band's cells above the stack and the stage's into
# their channel in global placement. Legalizing keeps every cell outside a
# group out of a fenced region: the clock trunk's root and the stage's own
# tree buffers were pushed a slice away (run t23), and the band's 1,551
# tree buffers, which the tree builder no longer put into the band's group,
# into the channel below the band (run t25). So both fences go once their
# cells are placed. Legalizing keeps the cells near their places, and the
# stage's channel lies between two slices. The edge strips stay fenced.
set block  [ord::get_db_block]
set micron [$block getDefUnits]
foreach name {stage band} {
  set region [$block findRegion $name]
  set group  [$block findGroup $name]
  if {$region eq "NULL" || $group eq "NULL"} { error "no $name region to release" }
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$y < [$box yMin] || $y > [$box yMax]} { incr outside }
  }
  puts [format "Fence %s: %d cells placed, %d outside it from %.3f to %.3f um" $name \
    [llength [$group getInsts]] $outside [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
