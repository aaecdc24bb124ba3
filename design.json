{
  "top": "worsted_omb",
  "files": [
    "rtl/omb_pkg.sv",
    "rtl/omb_ahb_slave.sv",
    "rtl/omb_analysis.sv",
    "rtl/omb_clock_gate.sv",
    "rtl/omb_control.sv",
    "rtl/omb_cordic.sv",
    "rtl/omb_core_cfg.sv",
    "rtl/omb_eigen.sv",
    "rtl/omb_eigen_mac.sv",
    "rtl/omb_eigen_normalize.sv",
    "rtl/omb_eigen_sort.sv",
    "rtl/omb_export.sv",
    "rtl/omb_fifo.sv",
    "rtl/omb_ingest.sv",
    "rtl/omb_lane.sv",
    "rtl/omb_leaf_router.sv",
    "rtl/omb_maintenance.sv",
    "rtl/omb_mom_ram.sv",
    "rtl/omb_moment_slice.sv",
    "rtl/omb_pending.sv",
    "rtl/omb_ptr_ram.sv",
    "rtl/omb_ptr_xbar.sv",
    "rtl/omb_reset_sync.sv",
    "rtl/omb_rr_arbiter.sv",
    "rtl/omb_split_alloc.sv",
    "rtl/omb_sync.sv",
    "rtl/omb_tile_ctrl.sv",
    "rtl/worsted_omb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "worsted_omb_tb",
    "files": [
      "tb/omb_tb_pkg.sv",
      "tb/worsted_omb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.75",
      "+test=directed +cases=back_to_back,config_bits,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_bounds,tile_end_analysis,wide_spread,zero_spread +period_ns=0.75",
      "+test=random +seed=1 +period_ns=0.75",
      "+test=random +seed=2 +period_ns=0.75",
      "+test=bank_rates,lane_ports +period_ns=0.75",
      "+test=saturation,directed +cases=full_refusal_limit +period_ns=0.75",
      "+test=crossings +period_ns=0.75",
      "+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1 +period_ns=0.75",
      "+test=handshake +seed=1 +period_ns=0.75",
      "+test=bank_pair,analysis_guard,random +seed=3 +period_ns=0.75",
      "+test=reset_discard,resets,reset_sets,reset_hold +seed=2 +period_ns=0.75",
      "+test=tile_start,handshake +seed=2 +period_ns=0.75"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/omb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "points_per_kcycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
