{
  "top": "txp_tile",
  "files": [
    "rtl/txp_pkg.sv",
    "rtl/common/txp_clock_gate.sv",
    "rtl/tile/txp_tile_pkg.sv",
    "rtl/tile/txp_round_sat.sv",
    "rtl/tile/txp_mac_row.sv",
    "rtl/tile/txp_mac_schedule.sv",
    "rtl/tile/txp_coef_table.sv",
    "rtl/tile/txp_jacobian.sv",
    "rtl/tile/txp_tile_input.sv",
    "rtl/tile/txp_ellipse.sv",
    "rtl/tile/txp_bin_mask.sv",
    "rtl/tile/txp_tile_output.sv",
    "rtl/tile/txp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txp_tile_tb",
    "files": [
      "tb/txp_ref_pkg.sv",
      "tb/txp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=vectors",
      "+test=random +seed=1",
      "+test=bins +seed=2",
      "+test=extremes +seed=3",
      "+test=cfg +seed=4",
      "+test=reset +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/txp_tile/config.mk",
    "sdc": [
      "constraints/txp_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
