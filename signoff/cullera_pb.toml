include = "signoff/cullera_pb.limits.toml"
design = "design.json"
# about 120,000 cells flat: every tool gets three times its usual time
patience = 3

# the database that the layout checks read; -D layout=8_global_route judges an unrouted one
[vars]
layout = "10_final"

[files]
synth = "build/cullera_pb/synth.v"
odb = "build/cullera_pb/$layout.odb"
gds = "build/cullera_pb/cullera_pb.gds"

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

# scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from apb_clk flops to clk flops does so through a DLLx1 lockup latch, which is transparent while apb_clk is low and holds shift data for the next domain's edge"

# reserved interface bits
[[allow]]
what = "constant_output"
names = ["hd_data[43]", "hd_data[44]", "hd_data[45]", "hd_data[46]", "hd_data[47]"]
reason = "bits 47:43 of the head descriptor are reserved and read zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits 127:121 of the edit command are reserved and ignored"

# status flags and handshakes into apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["flags", "status_acknowledge", "load_acknowledge", "u_core_reset_sync.second_stage"]
reason = "level signals from the core, each bit through its own two-flop pb_sync in the register unit (u_flags_sync, u_acknowledge_sync, u_load_acknowledge_sync, u_core_reset_sync)"

# requests into clk
[[crossing]]
scheme = "synchroniser"
from = ["status_request", "load_request"]
reason = "request levels from the register unit, held until acknowledged and taken through the two-flop pb_sync of the status unit and of the template unit"

# held request fields
[[crossing]]
scheme = "qualified"
from = ["status_kind", "load_index"]
to = ["u_status.taken_kind", "u_status.taken_bits"]
reason = "kind and bits are written before the status request rises and held while it is high, and the status unit takes them on the rising edge of its synchronised request; synthesis shares the bits with load_index, which carries the same write data"

[[crossing]]
scheme = "qualified"
from = ["load_index", "load_half", "u_apb.staging"]
to = ["u_template.write_index", "u_template.write_half", "u_template.u_high.write_data"]
reason = "index, half and the eight staging words are held while the load request is high, and are captured through the clock gate that the synchronised rising edge of the request opens"

[[crossing]]
scheme = "qualified"
from = ["snapshot"]
to = ["apb_prdata"]
reason = "the snapshot and acknowledge are loaded at the same clk edge and the snapshot is held while acknowledge is high, and apb_prdata takes the snapshot only after acknowledge has passed its two-flop synchroniser, at least one apb_clk period later, with the clk to apb_clk path bounded to 1 ns in the func SDC"

# reset release
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through the two-flop pb_reset_sync of their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from their pins past the synchronisers, so that the tester controls reset during scan"

[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
