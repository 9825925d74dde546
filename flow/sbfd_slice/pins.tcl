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
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hdr_* $name] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
