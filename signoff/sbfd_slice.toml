include = "signoff/sbfd_slice.limits.toml"
design  = "designs/sbfd_slice.json"

[files]
synth = "build/sbfd_slice/synth/sbfd_slice.v"
def   = "build/sbfd_slice/final/sbfd_slice.def"
gds   = "build/sbfd_slice/final/sbfd_slice.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sbfd_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sbfd_slice/shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Port budgets of the slice, from the top's
# ============================================================================
# Header ports: the top's 300 ps plus 30 ps for its port buffer and wire.
# North-edge links: registered at both ends, 470 ps of the reach to the band
# falls outside the slice.
[[timing.port]]
name      = "hdr_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

[[timing.port]]
name      = "hdr_out_*"
modes     = ["func"]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 6

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
