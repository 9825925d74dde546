# ============================================================================
# top_extraction.tcl : sign-off's extraction in the final report
# ============================================================================
# The final report extracts, writes 6_final.spef and reads it back once.
# Here the extraction is sign-off's, run on the final DEF that the report
# has just written, and the file is read for each corner, since one read
# leaves the fast corner's hold some ps off. The router's own extraction,
# which refused a route with shorts (RCX-0577) unless told to keep going,
# is no longer called.
source [file join [file dirname [info script]] top_parasitics.tcl]

set ::top_final_spef $::env(RESULTS_DIR)/6_final.spef

if {[info commands ::top_router_read_spef] eq ""} {
  rename ::read_spef ::top_router_read_spef

  proc ::extract_parasitics {args} {
    top_signoff_extract $::env(RESULTS_DIR)/6_final.def $::top_final_spef
  }
  proc ::write_spef {file} {
    if {[file normalize $file] ne [file normalize $::top_final_spef]} {
      file copy -force $::top_final_spef $file
    }
  }
  proc ::read_spef {file} {
    foreach corner $::env(CORNERS) {
      ::top_router_read_spef -corner $corner $file
    }
  }
}

# ============================================================================
# Threshold voltage swaps on the last setup misses
# ============================================================================
# Timed on sign-off's extraction of the layout as loaded, before the
# report writes the final database, DEF and netlist. The constraints are
# sourced on the extracted wires, and the file read again after them, as
# sign-off does, so that the port budgets count from the register nearest
# the mean arrival of the final layout, and not from the one that the
# repair stage chose before its clock balance (run t35).
source $::env(TOP_FLOW)/final_swap.tcl
set_propagated_clock [all_clocks]
write_def $::env(RESULTS_DIR)/6_swap.def
top_signoff_extract $::env(RESULTS_DIR)/6_swap.def $::env(RESULTS_DIR)/6_swap.spef
proc top_swap_read {} {
  foreach corner $::env(CORNERS) {
    ::top_router_read_spef -corner $corner $::env(RESULTS_DIR)/6_swap.spef
  }
}
top_swap_read
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
top_swap_read
swap_setup_misses
