{
  "top": "txp_top",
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
    "rtl/tile/txp_tile.sv",
    "rtl/top/txp_sync.sv",
    "rtl/top/txp_reset_sync.sv",
    "rtl/top/txp_track_port.sv",
    "rtl/top/txp_dealer.sv",
    "rtl/top/txp_return_link.sv",
    "rtl/top/txp_collector.sv",
    "rtl/top/txp_ring_node.sv",
    "rtl/top/txp_ring_bridge.sv",
    "rtl/top/txp_regs.sv",
    "rtl/top/txp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txp_top_tb",
    "files": [
      "tb/txp_ref_pkg.sv",
      "tb/txp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=tables +seed=4",
      "+test=rings",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txp_model.py",
  "macros": [
    "txp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txp_top/config.mk",
    "sdc": [
      "constraints/txp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tracks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
