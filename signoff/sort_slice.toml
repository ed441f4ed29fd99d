include = "signoff/sort_slice.limits.toml"
design = "designs/sort_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/sort_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sort_slice_shift.sdc"]

# Port budgets of the partition: every port is registered on both sides, and the period
# is split between the slice and the top.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan data is timed against the tester's budget while shifting.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[files]
synth = "build/sort_slice/1_synth.v"
odb = "build/sort_slice/6_final.odb"
gds = "build/sort_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The slice is tested where it stands, in the top's bench, whose reorder buffer uses this macro.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The slice's scan flops and clock gates take scan_en only; test_mode is a port of the slice so that
# its interface matches the top's test controls, and both modes hold it at 0.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset bypass or test mux; test_mode is kept on the interface for the top's test controls"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"
