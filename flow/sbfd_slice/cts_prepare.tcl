# ============================================================================
# cts_prepare.tcl : SRAM clock pins off the register tree
# ============================================================================
# The tree builder would put the SRAMs on a macro branch of its own
# choosing. Their clock pins are taken off the net here, and hung on an
# early branch of the finished tree by cts_finish.tcl.

set block [ord::get_db_block]
set ::slice_sram_clocks {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set ::slice_sram_root [$pin getNet]
  $pin disconnect
  lappend ::slice_sram_clocks $pin
}
puts "Clock tree: [llength $::slice_sram_clocks] SRAM clock pins held back"
