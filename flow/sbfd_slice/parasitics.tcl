# ============================================================================
# parasitics.tcl : layer values for estimated wires
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure is 51 ohm/um, about M2's. The tree is built
# and routed on M5 (19 ohm/um), so its estimate uses M5.
set_wire_rc -clock -layer M5
