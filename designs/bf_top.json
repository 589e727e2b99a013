{
  "top": "bf_top",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_sram_512x64.sv",
    "rtl/bf_mbist_collar.sv",
    "rtl/bf_sine_rom.sv",
    "rtl/bf_sample_mem.sv",
    "rtl/bf_delay.sv",
    "rtl/bf_gather.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_part.sv",
    "rtl/bf_axil_regs.sv",
    "rtl/bf_ctrl.sv",
    "rtl/bf_sample_in.sv",
    "rtl/bf_sequencer.sv",
    "rtl/bf_sum_tree.sv",
    "rtl/bf_compound.sv",
    "rtl/bf_pixel_out.sv",
    "rtl/bf_mbist_ctrl.sv",
    "rtl/bf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "aclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_tb",
    "files": [
      "tb/bf_axi_bfm.sv",
      "tb/bf_sample_source.sv",
      "tb/bf_pixel_sink.sv",
      "tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=angles16",
      "+test=backpressure",
      "+test=axi",
      "+test=bist_mode",
      "+test=bist_reg",
      "+test=bist_fault +sram_fault=u_part2 +sram_fault_low=u_part1",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min,reset_bist,reset_events +seed=1",
      "+test=window_overflow",
      "+test=tiles2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "bf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bf_top/settings.tcl",
    "sdc": [
      "sdc/bf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_angle_cycles",
    "claimed": 18458
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
