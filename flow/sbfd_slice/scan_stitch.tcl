# ============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# ============================================================================
# The core is cut into four strips, west to east, one chain each with an
# equal share of the scan flops. A chain runs south through the west half
# of its strip and back north through the east half, in bands of rows
# that alternate direction, so it starts and ends near its north pins.
# SDFH has only QN, so every link inverts.

set block  [ord::get_db_block]
set chains 4
set band   2.7

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc serpentine {flops height descending} {
  set bands [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int($y / $height)}] $flop
  }
  set direction [expr {$descending ? "-decreasing" : "-increasing"}]
  set order {}
  set west_first 1
  foreach key [lsort -integer $direction [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$west_first} { set row [lreverse $row] }
    lappend order {*}$row
    set west_first [expr {!$west_first}]
  }
  return $order
}

# ============================================================================
# Scan flops by place
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {![llength $flops]} {
  puts "Scan stitch: no scan flops"
  return
}
set micron [$block getDefUnits]
set height [expr {$band * $micron}]
set flops [lsort -integer -index 1 $flops]
set share [expr {int(ceil([llength $flops] / double($chains)))}]

# ============================================================================
# Stitch each chain
# ============================================================================
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $height 1] \
    [serpentine [lrange $strip $half end] $height 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source  [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set source [scan_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # The chain's last QN takes over the scan output. What drove the port
  # before (a tie cell from synthesis) goes if nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old      [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  puts "Scan stitch: chain $chain has [llength $order] flops"
}
