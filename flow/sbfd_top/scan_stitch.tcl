# ============================================================================
# scan_stitch.tcl : band scan segments stitched by location
# ============================================================================
# Core chains 0 to 3 take the band's core flops after slice 7, so each
# runs scan_in[j], slices 0 to 7, band segment j, scan_out[j]. Slice 0's
# scan inputs stay on the ports, as in the RTL. Chain 4
# takes the AXI flops and chain 5 the time-of-day flops, each between its
# own ports. No chain leaves its clock domain. SDFH has only QN, so every
# link inverts.

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set height [expr {2.7 * $micron}]

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    regsub -all {[][]} $name _ stem
    set net [odb::dbNet_create $block $stem]
    $port connect $net
  }
  return $net
}

# The clock port behind a flop, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set iterm  [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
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

# After a reset with idle inputs the scan outputs must be known, so each
# segment ends on a flop that its domain's reset clears: of those that
# the pattern names, the one latest in the order moves to the end. No
# segment then ends on a synchronizer's first stage, which may go
# metastable.
proc known_end {order pattern} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[regexp $pattern [[lindex [lindex $order $index] 0] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "no flop named by $pattern to end a scan segment on"
}

proc stitch {order source} {
  set block [ord::get_db_block]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set source [scan_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }
  return $source
}

# The last QN takes over the scan output. What drove the port before (a
# tie cell from synthesis) goes if nothing else reads it.
proc drive_port {block name source} {
  set port [$block findBTerm $name]
  set old  [$port getNet]
  $port disconnect
  $port connect $source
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
}

# ============================================================================
# Scan flops by domain and place
# ============================================================================
set domains [dict create core_clk {} axi_clk {} tod_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] has no clock port of the band ($clock)"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# ============================================================================
# Core chains 0 to 3
# ============================================================================
# The core flops are cut into four strips, west to east, with an equal
# share each. Segment j enters the band from the south, where slice 7's
# scan_out[j] comes up over the stack, and runs north through strip j to
# the scan_out[j] pin on the north edge.
set slice_last ""
set last_index [expr {$::env(TOP_SLICE_COUNT) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sbfd_slice" && [regexp "\\\[$last_index\\\\?\\\]" [$inst getName]]} {
    set slice_last $inst
  }
}
if {$slice_last eq ""} { error "no slice $last_index to join the core chains to" }

set core  [lsort -integer -index 1 [dict get $domains core_clk]]
set share [expr {int(ceil([llength $core] / 4.0))}]
set known {valid[^.]*\$}
set strips {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend strips [lrange $core [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
}

# A strip without a cleared flop takes the nearest one of a strip that
# has two or more.
proc cleared {strip pattern} {
  lsearch -all -inline -regexp [lmap flop $strip { [lindex $flop 0] getName }] $pattern
}
for {set chain 0} {$chain < 4} {incr chain} {
  if {[llength [cleared [lindex $strips $chain] $known]]} continue
  set middle [expr {([lindex [lindex $strips $chain] 0 1] + [lindex [lindex $strips $chain] end 1]) / 2.0}]
  set best ""
  for {set other 0} {$other < 4} {incr other} {
    if {[llength [cleared [lindex $strips $other] $known]] < 2} continue
    foreach flop [lindex $strips $other] {
      if {![regexp $known [[lindex $flop 0] getName]]} continue
      set distance [expr {abs([lindex $flop 1] - $middle)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $flop] }
    }
  }
  if {$best eq ""} { error "no cleared flop to end core scan segment $chain on" }
  lassign $best distance other flop
  lset strips $other [lsearch -all -inline -not -exact [lindex $strips $other] $flop]
  lset strips $chain [concat [lindex $strips $chain] [list $flop]]
}

for {set chain 0} {$chain < 4} {incr chain} {
  set strip [lindex $strips $chain]
  set order [known_end [serpentine $strip $height 0] $known]

  set slice_out [$slice_last findITerm "scan_out\[$chain\]"]
  set source [$slice_out getNet]
  if {$source eq "NULL"} { error "slice $last_index scan_out\[$chain\] is not connected" }
  # The port leaves the slice's net and takes the segment's last QN.
  set last [stitch $order $source]
  drive_port $block "scan_out\[$chain\]" $last
  puts "Scan stitch: chain $chain has [llength $order] band flops after slice $last_index"
}

# ============================================================================
# Register and time-of-day chains
# ============================================================================
# Each runs south through the west half of its flops and back north
# through the east half, so it starts and ends near its north pins.
foreach chain {4 5} clock {axi_clk tod_clk} known {{\.[br]valid\$} {\.toggle\$}} {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set half  [expr {[llength $flops] / 2}]
  set order [known_end [concat \
    [serpentine [lrange $flops 0 [expr {$half - 1}]] $height 1] \
    [serpentine [lrange $flops $half end] $height 0]] $known]

  set last [stitch $order [port_net $block "scan_in\[$chain\]"]]
  drive_port $block "scan_out\[$chain\]" $last
  puts "Scan stitch: chain $chain has [llength $order] $clock flops"
}
