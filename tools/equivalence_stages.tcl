# ============================================================================
# equivalence_stages.tcl : a level's synthesis with its inner stages
# ============================================================================
# Run as: gatesyn tools/equivalence_stages.tcl STAGES SCRIPT WORDS..
# The level's own script runs unchanged, with the words it takes. The
# stages do not change the netlist, so it must match the flow's byte for
# byte, which the caller checks.

set stages [lindex $argv 0]
set script [lindex $argv 1]
set argv   [lrange $argv 2 end]
set argc   [llength $argv]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages
}

source $script
