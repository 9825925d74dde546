# ============================================================================
# parasitics.tcl : layer values for estimated wires and the grid
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure is about M2's. The band's tree is routed on
# M4 and M5, so its estimate uses M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Router settings
# ============================================================================
# Layers of the band to slice nets and the repair settings come from the
# tool hook named by TOP_ROUTING_TCL, since they use commands that only
# the router has.
if {[info exists ::env(TOP_ROUTING_TCL)] && [ord::get_db_block] ne "NULL"} {
  source $::env(TOP_ROUTING_TCL)
}
