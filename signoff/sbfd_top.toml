include = "signoff/sbfd_top.limits.toml"
design  = "designs/sbfd_top.json"

# The register clock is the core clock divided by two, edges aligned
related_clocks = [["core_clk", "axi_clk"]]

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
# Port drivers, loads and test budgets
# ============================================================================
# The scan ports are quiet in the functional mode, and every port has a
# 1 ns budget of the 5 ns shift clock on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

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

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_band.u_tod_cross.toggle", "u_band.u_tod_cross.toggle_seen"]
reason = "the time-of-day toggle and its return, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_band.u_tod_cross.hold"]
to     = ["u_band.u_tod_cross.time_copy"]
reason = "the holding register is loaded only while the returned toggle matches, so it is stable whenever the synchronized toggle loads the core copy"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_band.u_core_reset.sync_first", "u_band.u_core_reset.sync_second"]
reason = "asynchronous assertion, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_band.u_axi_reset.sync_first", "u_band.u_axi_reset.sync_second"]
reason = "asynchronous assertion, released through the register reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["tod_rst_n"]
to     = ["u_band.u_tod_reset.sync_first", "u_band.u_tod_reset.sync_second"]
reason = "asynchronous assertion, released through the time-of-day reset synchronizer"
