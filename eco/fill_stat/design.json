{
  "top": "tenon_cwf",
  "files": [
    "build/fill_stat/rtl/clock_gate.sv",
    "build/fill_stat/rtl/clock_mux.sv",
    "build/fill_stat/rtl/sync_2ff.sv",
    "build/fill_stat/rtl/reset_sync.sv",
    "build/fill_stat/rtl/sram_sp_256x64.sv",
    "build/fill_stat/rtl/sram_1r1w_64x64.sv",
    "build/fill_stat/rtl/bank_pair.sv",
    "build/fill_stat/rtl/reg_port.sv",
    "build/fill_stat/rtl/cfg_core.sv",
    "build/fill_stat/rtl/tile_ctrl.sv",
    "build/fill_stat/rtl/luma_load.sv",
    "build/fill_stat/rtl/warp_unit.sv",
    "build/fill_stat/rtl/fill_ctrl.sv",
    "build/fill_stat/rtl/fill_window.sv",
    "build/fill_stat/rtl/fill_lane.sv",
    "build/fill_stat/rtl/out_format.sv",
    "build/fill_stat/rtl/fill_stat.sv",
    "build/fill_stat/rtl/pt_pipe.sv",
    "build/fill_stat/rtl/tenon_cwf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tenon_cwf_tb",
    "files": [
      "build/fill_stat/tb/tenon_cwf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=warp_cases",
      "+test=fill_cases",
      "+test=registers",
      "+test=latency",
      "+test=reset_traffic",
      "+test=framing",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=capture +period_ns=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fill_stat/model/cwf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
