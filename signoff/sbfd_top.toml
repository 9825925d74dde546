include = "signoff/sbfd_top.limits.toml"
design  = "designs/sbfd_top.json"

# The constraint audit searches from each of the top's 6,991 ports other
# than the clocks in turn, without and with the path exceptions: over the
# 60 minutes that a tool gets by default (run x21 was stopped with 4,319
# ports of the second pass done; run x22 took 4,607 s). Twice the
# time-out leaves room for that.
patience = 2

# The register clock is the core clock divided by two, edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/sbfd_top/synth/sbfd_top.v"
def   = "build/sbfd_top/final/sbfd_top.def"
gds   = "build/sbfd_top/final/sbfd_top.gds"

# Each slice draws the power of its own whole sign-off (run w17, with 3 mW
# for each SRAM). Left to the default, the slices are counted as drawing
# nothing (21.9 mW for the whole top in run x3).
[power]
macro_mw.sbfd_slice = 83.05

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
# In the functional mode the tester drives and samples the scan ports like
# the functional ports of their clock: the core chains and scan_en take the
# header ports' budget, chain 4 the register port's and chain 5 the time of
# day's. In the shift mode every port has a 1 ns budget of the 5 ns shift
# clock on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "scan_in[4]"
modes     = ["func"]
input_ns  = [0.0, 0.800]

[[timing.port]]
name      = "scan_out[4]"
modes     = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "scan_in[5]"
modes     = ["func"]
input_ns  = [0.0, 1.400]

[[timing.port]]
name      = "scan_out[5]"
modes     = ["func"]
output_ns = [0.0, 1.400]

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

# The test-mode bypass of a domain's reset selects the raw port in test mode
# and the synchronizer's second plain stage otherwise. Synthesis builds it
# as one hazard-free OA222: (not test_mode or raw) and (test_mode or
# synchronized) and (raw or synchronized). With test_mode at 0 the first
# term is 1 and the third is covered by the second, so the output follows
# the synchronized reset alone; the raw port still reaches the cell through
# the third (consensus) term, which a structural search counts.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["g_slice[*].u_slice.rst_n"]
reason = "reaches the slices' reset only through the consensus term of the test-mode bypass in the band (slices 0 to 3) or the link stage (slices 4 to 7), which test_mode = 0 covers; the slices take the two-flop slice reset pipeline, whose second stage is the band's or the stage's"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["axi_rst_n"]
to     = ["u_band.u_axi_slave.*", "u_band.u_register_bridge.request"]
reason = "reaches the register domain's synchronous resets only through the consensus term of the test-mode bypass, which test_mode = 0 covers; they take the synchronizer's second plain stage"
