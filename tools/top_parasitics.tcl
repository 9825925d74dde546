# ============================================================================
# top_parasitics.tcl : sign-off's parasitics for the router's timer
# ============================================================================
# The router's extraction splits each wire into short pieces and spreads
# its coupling along them. Sign-off's extraction keeps a straight wire as
# one resistor and hangs its coupling on the far node, which reads a 204 um
# M7 link run up to 32 ps slower, and 96 ps slower in slew at its far end
# (runs t21 and x5). The router's timer calculates delays as sign-off
# does, so the routed design is extracted by OpenROAD with sign-off's
# rules and cut resistances, and the router reads that file for each
# corner.
proc top_signoff_extract {def spef} {
  set ::env(TOP_EXTRACT_DEF)  $def
  set ::env(TOP_EXTRACT_SPEF) $spef
  file delete $spef
  exec $::env(TOP_EXTRACTOR_EXE) -no_splash -no_init -threads $::env(NUM_CORES) \
    -exit $::env(TOP_FLOW)/extraction.tcl >& [file rootname $spef]_extraction.log
  if {![file exists $spef]} {
    error "sign-off extraction wrote no $spef, see [file rootname $spef]_extraction.log"
  }
}
