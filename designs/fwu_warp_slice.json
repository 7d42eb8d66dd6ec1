{
  "top": "fwu_warp_slice",
  "files": [
    "rtl/fwu_pkg.sv",
    "rtl/fwu_clock_gate.sv",
    "rtl/fwu_interp_lane.sv",
    "rtl/fwu_slice_refill.sv",
    "rtl/fwu_sram_256x128.sv",
    "rtl/fwu_warp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fwu_tb",
    "files": [
      "rtl/fwu_booth_digits.sv",
      "rtl/fwu_booth_rows.sv",
      "rtl/fwu_carry_save_tree.sv",
      "rtl/fwu_flow_interp.sv",
      "rtl/fwu_scale_carry_save.sv",
      "rtl/fwu_square_carry_save.sv",
      "rtl/fwu_occlusion_compare.sv",
      "rtl/fwu_sram_256x32.sv",
      "rtl/fwu_threshold_base.sv",
      "rtl/fwu_unit_refill.sv",
      "rtl/fwu_consistency.sv",
      "rtl/fwu_axis_clamp.sv",
      "rtl/fwu_neighbor_tiles.sv",
      "rtl/fwu_pixel_counter.sv",
      "rtl/fwu_flow_frontend.sv",
      "rtl/fwu_output.sv",
      "rtl/fwu_regs.sv",
      "rtl/fwu_reset_pipe.sv",
      "rtl/fwu_sample_pipe.sv",
      "rtl/fwu_refill_port.sv",
      "rtl/fwu_slot_lru.sv",
      "rtl/fwu_tile_cache.sv",
      "rtl/fwu_refill_split.sv",
      "rtl/fwu_top.sv",
      "tb/fwu_tb_pkg.sv",
      "tb/fwu_tb_memory.sv",
      "tb/fwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_config.hex",
      "tests/cases/golden_flow.hex",
      "tests/cases/golden_expect.hex",
      "tests/cases/golden_bursts.hex"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=backpressure",
      "+test=borders",
      "+test=frames",
      "+test=axi_errors",
      "+test=registers",
      "+test=resets",
      "+test=golden",
      "+test=occlusion",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fwu_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fwu_warp_slice_func.sdc"]},
  "goal": {"figure": "bench_hit_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
