{
  "top": "bf_part",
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
    "rtl/bf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bf_tb",
    "files": [
      "rtl/bf_axil_regs.sv",
      "rtl/bf_ctrl.sv",
      "rtl/bf_sample_in.sv",
      "rtl/bf_sequencer.sv",
      "rtl/bf_sum_tree.sv",
      "rtl/bf_compound.sv",
      "rtl/bf_pixel_out.sv",
      "rtl/bf_mbist_ctrl.sv",
      "rtl/bf_top.sv",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bf_part/settings.tcl",
    "sdc": [
      "sdc/bf_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
