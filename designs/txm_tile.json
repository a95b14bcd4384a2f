{
  "top": "txm_tile",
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
    "rtl/txm_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "txm_tile_tb",
    "files": ["tb/txm_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_middle.hex", "tests/cases/tile_last.hex", "tests/cases/tile_round.hex"],
    "seconds": 10,
    "plusargs": ["+case=tile_middle", "+case=tile_last", "+case=tile_round"]
  },
  "spec": "doc/specification.rst",
  "model": "model/txm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/txm_tile_func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
