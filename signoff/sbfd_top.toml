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
