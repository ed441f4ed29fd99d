{
  "top": "sort_slice",
  "files": [
    "rtl/bvh_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/bank.sv",
    "rtl/read_sequencer.sv",
    "rtl/offset_table.sv",
    "rtl/scatter_queues.sv",
    "rtl/digit_histogram.sv",
    "rtl/sort_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bvh_sort_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_64x256.sv",
      "rtl/reorder_buffer.sv",
      "rtl/l2_reader.sv",
      "rtl/bounds_tree.sv",
      "rtl/grid_setup.sv",
      "rtl/quantizer.sv",
      "rtl/morton_interleave.sv",
      "rtl/key_loader.sv",
      "rtl/apb_regs.sv",
      "rtl/lane_allocator.sv",
      "rtl/scatter_crossbar.sv",
      "rtl/prefix_scan.sv",
      "rtl/emit_stage.sv",
      "rtl/build_control.sv",
      "rtl/bvh_sort.sv",
      "tb/l2_memory_model.sv",
      "tb/axi_read_checker.sv",
      "tb/emit_checker.sv",
      "tb/apb_master.sv",
      "tb/bvh_sort_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=keys63",
      "+test=counts",
      "+test=backpressure",
      "+test=axi",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=special",
      "+test=resets_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sort_slice/config.mk",
    "sdc": [
      "constraints/sort_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
