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
gated_by = ["core_released"]
reason = "the start request enters the core's sync_2ff, which the core's reset clears; the four-phase handshake returns on the acknowledge"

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

# outputs that the interface fixes (Interface, Output stream and L2 read port)
[[allow]]
what = "constant_output"
names = [
  "emit_data[98]", "emit_data[99]", "emit_data[100]", "emit_data[101]", "emit_data[102]", "emit_data[103]",
  "emit_data[104]", "emit_data[105]", "emit_data[106]", "emit_data[107]", "emit_data[108]", "emit_data[109]",
  "emit_data[110]", "emit_data[111]", "emit_data[112]", "emit_data[113]", "emit_data[114]", "emit_data[115]",
  "emit_data[116]", "emit_data[117]", "emit_data[118]", "emit_data[119]", "emit_data[120]", "emit_data[121]",
  "emit_data[122]", "emit_data[123]", "emit_data[124]", "emit_data[125]", "emit_data[126]", "emit_data[127]",
  "emit_data[226]", "emit_data[227]", "emit_data[228]", "emit_data[229]", "emit_data[230]", "emit_data[231]",
  "emit_data[232]", "emit_data[233]", "emit_data[234]", "emit_data[235]", "emit_data[236]", "emit_data[237]",
  "emit_data[238]", "emit_data[239]", "emit_data[240]", "emit_data[241]", "emit_data[242]", "emit_data[243]",
  "emit_data[244]", "emit_data[245]", "emit_data[246]", "emit_data[247]", "emit_data[248]", "emit_data[249]",
  "emit_data[250]", "emit_data[251]", "emit_data[252]", "emit_data[253]", "emit_data[254]", "emit_data[255]",
]
reason = "bits [127:98] of each emitter lane are 0 (Interface, Output stream)"

[[allow]]
what = "constant_output"
names = [
  "l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_arburst[0]",
  "l2_arburst[1]", "l2_arid[3]", "l2_arlen[4]", "l2_arlen[5]", "l2_arlen[6]", "l2_arlen[7]",
  "l2_arsize[0]", "l2_arsize[1]", "l2_arsize[2]",
]
reason = "bursts start on 32-byte beats, are INCR of 32-byte beats, carry IDs 0 to 7 and at most 16 beats (Interface, L2 read port)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers sit at word addresses, so the byte offset is not decoded (Interface, Registers)"
