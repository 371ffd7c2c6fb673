include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/rtu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[files]
synth = "build/rtu_slice/synth.v"
def = "build/rtu_slice/final.def"
gds = "build/rtu_slice/final.gds"

# Port budgets of the slice, as the bus plan sets them in the constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
