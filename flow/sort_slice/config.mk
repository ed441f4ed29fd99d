# sort_slice synthesis settings for ORFS (run from the repository root)

export DESIGN_NAME = sort_slice
export DESIGN_NICKNAME = sort_slice
export PLATFORM = asap7

export VERILOG_FILES = rtl/bvh_pkg.sv \
                       rtl/sort_slice.sv \
                       rtl/bank.sv \
                       rtl/read_sequencer.sv \
                       rtl/offset_table.sv \
                       rtl/scatter_queues.sv \
                       rtl/digit_histogram.sv \
                       rtl/sram_256x64.sv \
                       rtl/sram_256x32.sv \
                       rtl/clock_gate.sv
export SDC_FILE = constraints/sort_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, RVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT

# bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# mapping for speed
# The stock adder map and the ABC pass inside synth give slow arithmetic on ASAP7 at this size.
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# layers and placement for the flow's own stages
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.48
