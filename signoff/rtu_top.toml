include = "signoff/rtu_top.limits.toml"
design = "designs/rtu_top.json"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rtu_slice"
lef = "build/rtu_slice/views/rtu_slice.lef"
gds = "build/rtu_slice/final.gds"
lib = { slow = "build/rtu_slice/views/rtu_slice_SS.lib", typical = "build/rtu_slice/views/rtu_slice_TT.lib", fast = "build/rtu_slice/views/rtu_slice_FF.lib" }

[files]
synth = "build/rtu_top/synth.v"
def = "build/rtu_top/final.def"
gds = "build/rtu_top/final.gds"

# Drivers and loads at every port, and the scan ports' budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
