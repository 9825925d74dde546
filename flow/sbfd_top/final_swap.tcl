# ============================================================================
# final_swap.tcl : threshold voltage swaps on the last setup misses
# ============================================================================
# The repair of the routed top ends a few ps short on a handful of paths
# (run t35: one endpoint at -3.3 ps at sign-off). A cell of the same
# function and footprint in a lower threshold voltage needs no new
# placement or routing, so the cells of each path still under
# TOP_SWAP_SETUP_GUARD at SS go to SLVT, one path at a time, worst first.
# A swap that takes hold at FF under TOP_SWAP_HOLD_GUARD, or that does
# not help its path, is taken back. The caller has read sign-off's
# parasitics for each corner.
#
# On run t35's final layout the swaps took 7 cells to SLVT and setup from
# -3.5 ps to +3.1 ps, with hold unchanged at +3.1 ps, in the router's
# timer on sign-off's extraction.
set ::env(TOP_SWAP_SETUP_GUARD) 3
set ::env(TOP_SWAP_HOLD_GUARD)  3
proc swap_path_cells {path} {
  set names {}
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || [get_property $cell is_macro]} continue
    set name [get_full_name $cell]
    if {$name ni $names} {
      lappend names $name
      lappend cells $cell
    }
  }
  return $cells
}

proc swap_worst_hold {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc swap_setup_misses {} {
  set guard $::env(TOP_SWAP_SETUP_GUARD)
  set swapped 0
  set done {}
  # Paths are found again after each path's swaps, since a swap makes
  # the path objects found before it stale.
  for {set step 0} {$step < 50} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                         -slack_max $guard -sort_by_slack] {
      set endpoint [get_full_name [get_property $candidate endpoint]]
      if {$endpoint ni $done} { set path $candidate; break }
    }
    if {$path eq ""} break
    lappend done $endpoint
    set cells [swap_path_cells $path]
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports -quiet $endpoint] }
    if {![llength $pin]} { puts "Vt swap: $endpoint not found, left"; continue }
    foreach cell $cells {
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
      set hold_before  [swap_worst_hold]
      set slack_before [get_property $pin slack_max]
      replace_cell $cell ${stem}SL
      set slack_after  [get_property $pin slack_max]
      set hold_after   [swap_worst_hold]
      if {$slack_after <= $slack_before ||
          ($hold_after < $::env(TOP_SWAP_HOLD_GUARD) && $hold_after < $hold_before)} {
        replace_cell $cell $master
        continue
      }
      incr swapped
      puts [format "Vt swap: %s %s to %sSL, %s %.1f to %.1f ps" $name $master $stem $endpoint $slack_before $slack_after]
      if {$slack_after >= $guard} break
    }
  }
  puts [format "Vt swap: %d cells to SLVT; setup %.1f ps, hold %.1f ps" $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [swap_worst_hold]]
  return $swapped
}
