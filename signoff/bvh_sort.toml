include = "signoff/bvh_sort.limits.toml"
design = "designs/bvh_sort.json"

# The slice's views: the routed slice's, or for CI's early check the placed slice's
# (-D slice_views=build/sort_slice/early).
[vars]
slice_views = "build/sort_slice"

[[mode]]
name = "func"
sdc = ["constraints/bvh_sort_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh_sort_shift.sdc"]

# Scan data is timed against the tester's budget while shifting; in functional mode the chain
# ports keep a small budget, since they carry no functional data.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# The functional ports keep their functional budgets while shifting.
[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "emit_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[files]
synth = "build/bvh_sort/1_synth.v"
odb = "build/bvh_sort/6_final.odb"
gds = "build/bvh_sort/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "sort_slice"
lef = "$slice_views/sort_slice.lef"
gds = "build/sort_slice/6_final.gds"
lib = { slow = "$slice_views/sort_slice_slow.lib", typical = "$slice_views/sort_slice_typ.lib", fast = "$slice_views/sort_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

[[coverage.exclude]]
module = "build_control"
text = ["default: begin"]
reason = "unreachable default: the state register holds ten states in a 4-bit code, every one of them handled, and no input leads to the six unused codes"

# Each slice draws its sign-off power, spread over its M6 supply pins: 105.3 mW in the slice's
# sign-off run at SS with its workload (88.1 mW of it in the macros), on the routed slice before
# its ECO. The slice is not signed off, so this load follows its next run.
[power]
macro_mw.sort_slice = 105.3

# crossings between clk and apb_clk (Specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_build_control.cmd_ack", "u_build_control.core_busy", "u_build_control.status_toggle", "u_lane_allocator.reset"]
reason = "the start acknowledge, the core's busy, the status toggle and the core's reset state enter the APB side's sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req"]
reason = "the start request enters the core's sync_2ff; the four-phase handshake returns on the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
reason = "the APB reset is asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["core_released"]
reason = "the core's released reset reaches the APB side through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_addr", "u_apb_regs.cmd_count", "u_apb_regs.cmd_id_base", "u_apb_regs.cmd_key63"]
reason = "the command is held stable while the request is high and copied by the core when it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_build_control.status_error", "u_build_control.status_pass_cycles", "u_bounds_tree.bound_hi", "u_bounds_tree.bound_lo"]
reason = "the status is held by the core until its next request and captured by the APB side on an edge of the synchronized status toggle"
