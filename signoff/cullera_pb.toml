include = "signoff/cullera_pb.limits.toml"
design = "design.json"

[files]
synth = "build/cullera_pb/synth.v"
odb = "build/cullera_pb/6_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/cullera_pb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cullera_pb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and scan_out is tied low in the RTL until then"

[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
