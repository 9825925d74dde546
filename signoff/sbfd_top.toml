include = "signoff/sbfd_top.limits.toml"
design  = "designs/sbfd_top.json"

[files]
synth = "build/sbfd_top/synth/sbfd_top.v"
def   = "build/sbfd_top/final/sbfd_top.def"
gds   = "build/sbfd_top/final/sbfd_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sbfd_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbfd_top/shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# The hardened slice
# ============================================================================
[[macro]]
name = "sbfd_slice"
lef  = "build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice.lef"
gds  = "build/sbfd_slice/final/sbfd_slice.gds"
lib  = { slow = "build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice_slow.lib", typical = "build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice_typical.lib", fast = "build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the band's flops are swapped and stitched after the floorplan, and its chains joined to the slices'"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "AXI4-Lite carries these; registers are whole words, so byte address bits 1:0 are ignored, and protection is not used"
