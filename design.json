{
  "top": "dfb",
  "files": [
    "rtl/dfb_clock_gate.sv",
    "rtl/dfb_sync.sv",
    "rtl/dfb_reset_sync.sv",
    "rtl/dfb_sram_512.sv",
    "rtl/dfb_sram_256.sv",
    "rtl/dfb_fma.sv",
    "rtl/dfb_itof.sv",
    "rtl/dfb_ftox.sv",
    "rtl/dfb_rsqrt_seed.sv",
    "rtl/dfb_solver_regfile.sv",
    "rtl/dfb_solver_seq.sv",
    "rtl/dfb_solver.sv",
    "rtl/dfb_lane_cmul.sv",
    "rtl/dfb_lane.sv",
    "rtl/dfb_lane_seq.sv",
    "rtl/dfb_ingest.sv",
    "rtl/dfb_outq.sv",
    "rtl/dfb_filter_bank.sv",
    "rtl/dfb_cov_est.sv",
    "rtl/dfb_cpi_ctrl.sv",
    "rtl/dfb_ring_station.sv",
    "rtl/dfb_cfg_xfer.sv",
    "rtl/dfb_status_xfer.sv",
    "rtl/dfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfb_tb",
    "files": [
      "tb/dfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=sof_mid_cell",
      "+test=short_cpi",
      "+test=big_n",
      "+test=zero_noise",
      "+test=clutter_tones",
      "+test=trained_once",
      "+test=commit_sof",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_interval_cycles",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
