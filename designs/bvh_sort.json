{
  "top": "bvh_sort",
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
    "rtl/sort_slice.sv",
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
    "rtl/bvh_sort.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bvh_sort_tb",
    "files": [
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
    "fakeram7_256x32",
    "fakeram7_64x256",
    "sort_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bvh_sort/config.mk",
    "sdc": [
      "constraints/bvh_sort_func.sdc"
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
