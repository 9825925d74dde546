# ============================================================================
# pins.tcl : header pins on the side edges, the rest on the north edge
# ============================================================================
# Header pins stand in field order from north to south, each field from
# its top bit down, on every few M4 tracks across the whole edge. They are
# fixed here, and place_pins puts every other pin on the north edge.

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set die    [$block getDieArea]
set die_w  [expr {[$die dx] / double($micron)}]
set die_h  [expr {[$die dy] / double($micron)}]

set fields {valid meta src_addr dst_addr src_port dst_port state my_disc your_disc seq stamp}

proc header_pins {prefix fields} {
  set pins {}
  foreach field $fields {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq "${prefix}_$field"} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${prefix}_$field\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} { error "no port for header field ${prefix}_$field" }
    foreach bit [lsort -integer -decreasing -index 0 $bits] { lappend pins [lindex $bit 1] }
  }
  return $pins
}

set inputs  [header_pins hdr_in  $fields]
set outputs [header_pins hdr_out $fields]

# ============================================================================
# West and east edges
# ============================================================================
set track_pitch  0.048
set track_offset 0.012
set edge_keep    2.16
set first_track  [expr {int(ceil(($die_h - $edge_keep - $track_offset) / $track_pitch))}]
set last_track   [expr {int(ceil(($edge_keep - $track_offset) / $track_pitch))}]
set step         [expr {($first_track - $last_track) / ([llength $inputs] - 1)}]
if {$step < 2} { error "the side edges have too few M4 tracks for [llength $inputs] header pins" }

set placed [[$block findBTerm [lindex $inputs 0]] getFirstPinPlacementStatus]
if {$placed eq "NONE"} {
  set track $first_track
  foreach input $inputs output $outputs {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $input  -layer M4 -location [list 0.0 $y] -force_to_die_boundary
    place_pin -pin_name $output -layer M4 -location [list $die_w $y] -force_to_die_boundary
    set track [expr {$track - $step}]
  }
  puts "Slice pins: [llength $inputs] header pins a side, every $step M4 tracks"
}

# ============================================================================
# North edge
# ============================================================================
# The north pins are spread across the whole edge, each group together and
# in bit order, so that the top's wires to the band find free M7 tracks over
# every slice. The clock pin stands at the middle of the edge.
set north_order {desc_* rpt_* cfg_rsp_* cfg_req_* time_now* rst_n slice_id* scan_* test_mode}

proc group_pins {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend bits [list $base $bit $name]
    } else {
      lappend bits [list $name 0 $name]
    }
  }
  set pins {}
  foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] { lappend pins [lindex $bit 2] }
  return $pins
}

set north {}
foreach pattern $north_order {
  foreach pin [group_pins $pattern] {
    if {$pin ni $north} { lappend north $pin }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hdr_* $name] && $name ne "core_clk" && $name ni $north
      && [$bterm getSigType] ni {POWER GROUND}} {
    error "north pin $name is in no group"
  }
}

set edge_keep   8.0
set first_track [expr {int(ceil(($edge_keep - $track_offset) / $track_pitch))}]
set last_track  [expr {int(floor(($die_w - $edge_keep - $track_offset) / $track_pitch))}]
set spacing     [expr {($last_track - $first_track) / ([llength $north] - 1)}]
set clock_track [expr {int(round(($die_w / 2 - $track_offset) / $track_pitch))}]

if {[[$block findBTerm core_clk] getFirstPinPlacementStatus] eq "NONE"} {
  set track $first_track
  foreach pin $north {
    if {abs($track - $clock_track) < 2} { incr track 2 }
    place_pin -pin_name $pin -layer M5 -location [list [expr {$track_offset + $track * $track_pitch}] $die_h] \
      -force_to_die_boundary
    incr track $spacing
  }
  place_pin -pin_name core_clk -layer M5 \
    -location [list [expr {$track_offset + $clock_track * $track_pitch}] $die_h] -force_to_die_boundary
  puts "Slice pins: [llength $north] north pins, every $spacing M5 tracks"
}
