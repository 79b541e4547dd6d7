include = "signoff/cullera_pb.limits.toml"
design = "design.json"
patience = 3

# the ECO database; -D eco=8_repair judges it before detailed routing
[vars]
eco = "10_final"

[files]
synth = "build/cullera_pb/synth.v"
odb = "build/cullera_pb/eco/$eco.odb"
gds = "build/cullera_pb/eco/cullera_pb.gds"

# the kit update's extraction rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/cullera_pb/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/cullera_pb/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/cullera_pb/kit_update/rcx_patterns.rules"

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

# against the closed database
[frozen]
start = "build/cullera_pb/10_final.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO swaps banned cells for their LVT twins and repairs timing by sizing and buffering on the closed database; ports, pins, outline and the clock tree stay. Standard-cell placement is not frozen, because the legaliser shifts the resized cells that no longer fit, and a different set in every run; they count in eco_changed_pct, and eco/eco_share.py fails on any SRAM that is added, removed or moved"

# Changed cells against the closed database's standard cells. A resized cell that also
# moved counts twice here, so this reads at or above eco/eco_share.py.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 15

# own checks, each planted with its bad input
[[fault]]
name = "eco_banned_left"
build = "openroad -no_splash -exit -python tests/cases/make_bad_eco.py build/cullera_pb/eco/$eco.odb build/cullera_pb/bad_eco banned_left && cp build/cullera_pb/bad_eco/banned_left.odb build/cullera_pb/eco/$eco.odb"
command = "openroad -no_splash -exit -python eco/eco_banned.py build/cullera_pb/eco/$eco.odb build/cullera_pb/kit_update/dont_use.txt"
says = "FAIL  1 banned instances"
needs = ["build/cullera_pb/eco/$eco.odb", "build/cullera_pb/kit_update/dont_use.txt"]

[[fault]]
name = "eco_macro_moved"
build = "openroad -no_splash -exit -python tests/cases/make_bad_eco.py build/cullera_pb/eco/$eco.odb build/cullera_pb/bad_eco macro_moved && cp build/cullera_pb/bad_eco/macro_moved.odb build/cullera_pb/eco/$eco.odb"
command = "openroad -no_splash -exit -python eco/eco_share.py build/cullera_pb/10_final.odb build/cullera_pb/eco/$eco.odb --max 15"
says = "FAIL  macros changed"
needs = ["build/cullera_pb/10_final.odb", "build/cullera_pb/eco/$eco.odb"]

[[fault]]
name = "eco_moved_share"
build = "openroad -no_splash -exit -python tests/cases/make_bad_eco.py build/cullera_pb/eco/$eco.odb build/cullera_pb/bad_eco moved_share && cp build/cullera_pb/bad_eco/moved_share.odb build/cullera_pb/eco/$eco.odb"
command = "openroad -no_splash -exit -python eco/eco_share.py build/cullera_pb/10_final.odb build/cullera_pb/eco/$eco.odb --max 15"
says = "over the limit of 15%"
needs = ["build/cullera_pb/10_final.odb", "build/cullera_pb/eco/$eco.odb"]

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
