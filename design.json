{
  "top": "luma_inter",
  "files": [
    "rtl/luma_inter_pkg.sv",
    "rtl/fetch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/motion_file.sv",
    "rtl/subblock_queue.sv",
    "rtl/command_decoder.sv",
    "rtl/neighbor_unit.sv",
    "rtl/field_builder.sv",
    "rtl/issue_queue.sv",
    "rtl/line_mapper.sv",
    "rtl/candidate_ranker.sv",
    "rtl/lookup_loop.sv",
    "rtl/miss_queue.sv",
    "rtl/fill_writer.sv",
    "rtl/read_sequencer.sv",
    "rtl/line_aligner.sv",
    "rtl/fetch_unit.sv",
    "rtl/luma_filter.sv",
    "rtl/prediction_queue.sv",
    "rtl/interpolator.sv",
    "rtl/motion_output.sv",
    "rtl/register_block.sv",
    "rtl/luma_inter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "luma_inter_tb",
    "files": [
      "tb/luma_inter_model_pkg.sv",
      "tb/luma_inter_stimulus_pkg.sv",
      "tb/luma_inter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bipred",
      "+test=misses",
      "+test=outside",
      "+test=cache",
      "+test=trees",
      "+test=rewrite",
      "+test=errors",
      "+test=core_reset",
      "+test=port_reset",
      "+test=scenarios"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/luma_inter_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/luma_inter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_list_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}