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

# Bits 95:65 of the host request are reserved and ignored by the slice.
[[allow]]
what = "unread_input"
names = ["req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]"]
reason = "reserved bits of the host request format, ignored by the slice"

# The core reset enters the two-flop reset synchronizer, which asserts at once and releases on the clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset pin into the reset synchronizer"

# The scan chains are stitched after placement. The RTL ties the scan outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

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
