{
  "top": "txm",
  "files": [
    "rtl/txm_pkg.sv",
    "rtl/txm_clock_gate.sv",
    "rtl/txm_tile_prefix_adder.sv",
    "rtl/txm_tile_csa_tree.sv",
    "rtl/txm_tile_round.sv",
    "rtl/txm_mapper.sv",
    "rtl/txm_exchange.sv",
    "rtl/txm_coef_bank.sv",
    "rtl/txm_shaper.sv",
    "rtl/txm_tile.sv",
    "rtl/txm_sram.sv",
    "rtl/txm_frame_buffer.sv",
    "rtl/txm_prbs.sv",
    "rtl/txm_framer.sv",
    "rtl/txm_quadrant_acc.sv",
    "rtl/txm_regfile.sv",
    "rtl/txm_clock_divider.sv",
    "rtl/txm_clock_mux.sv",
    "rtl/txm_reset.sv",
    "rtl/txm_coef_bus.sv",
    "rtl/txm_wrap_register.sv",
    "rtl/txm_output_strip.sv",
    "rtl/txm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txm_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/txm_tb_pkg.sv",
      "tb/txm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_config.hex",
      "tests/cases/workload_beats.hex",
      "tests/cases/workload_samples.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets",
      "+test=transfer",
      "+test=apply",
      "+test=enable",
      "+test=axil",
      "+test=rounding",
      "+test=power_up",
      "+test=reset_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txm_model.py",
  "macros": [
    "fakeram7_256x256",
    "txm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
