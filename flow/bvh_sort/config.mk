# bvh_sort synthesis settings for ORFS (run from the repository root)

export DESIGN_NAME = bvh_sort
export DESIGN_NICKNAME = bvh_sort
export PLATFORM = asap7

export VERILOG_FILES = rtl/bvh_pkg.sv \
                       rtl/bvh_sort.sv \
                       rtl/reset_sync.sv \
                       rtl/sync_2ff.sv \
                       rtl/clock_gate.sv \
                       rtl/apb_regs.sv \
                       rtl/build_control.sv \
                       rtl/l2_reader.sv \
                       rtl/reorder_buffer.sv \
                       rtl/sram_64x256.sv \
                       rtl/bounds_tree.sv \
                       rtl/grid_setup.sv \
                       rtl/quantizer.sv \
                       rtl/morton_interleave.sv \
                       rtl/key_loader.sv \
                       rtl/lane_allocator.sv \
                       rtl/scatter_crossbar.sv \
                       rtl/prefix_scan.sv \
                       rtl/emit_stage.sv
export SDC_FILE = constraints/bvh_sort_func.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, RVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT

# The slice is a hard macro here, so its RTL is left out and its ports come from the Liberty view
# (of its clock-tree database, SLICE_VIEW_DIR in mk/flow.mk).
SLICE_VIEW_DIR ?= build/sort_slice
export SYNTH_BLACKBOXES = sort_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_VIEW_DIR)/sort_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEW_DIR)/sort_slice_slow.lib

# mapping for speed
# The stock adder map and the ABC pass inside synth give slow arithmetic on ASAP7 at this size.
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# layers and placement for the flow's own stages
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
