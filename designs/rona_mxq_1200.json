{
  "top": "rona_mxq",
  "files": [
    "build/g1200/src/rtl/mxq_clock_gate.sv",
    "build/g1200/src/rtl/mxq_sram.sv",
    "build/g1200/src/rtl/mxq_lfsr.sv",
    "build/g1200/src/rtl/mxq_lane.sv",
    "build/g1200/src/rtl/mxq_packer.sv",
    "build/g1200/src/rtl/mxq_wr_ctrl.sv",
    "build/g1200/src/rtl/mxq_blockmax.sv",
    "build/g1200/src/rtl/mxq_tile_store.sv",
    "build/g1200/src/rtl/mxq_rd_seq.sv",
    "build/g1200/src/rtl/mxq_slice_out.sv",
    "build/g1200/src/rtl/mxq_slice.sv",
    "build/g1200/src/rtl/mxq_reset_ctrl.sv",
    "build/g1200/src/rtl/mxq_in_port.sv",
    "build/g1200/src/rtl/mxq_cfg_decode.sv",
    "build/g1200/src/rtl/mxq_station.sv",
    "build/g1200/src/rtl/mxq_flow_ctrl.sv",
    "build/g1200/src/rtl/mxq_out_merge.sv",
    "build/g1200/src/rtl/rona_mxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rona_mxq_tb",
    "files": [
      "build/g1200/src/tb/mxq_tb_model.sv",
      "build/g1200/src/tb/rona_mxq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=axes",
      "+test=special",
      "+test=stalls",
      "+test=reset_mid",
      "+test=reset_first",
      "+test=seeds",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=config_mid",
      "+test=rule"
    ]
  },
  "spec": "build/g1200/src/doc/plan.rst",
  "model": "build/g1200/src/model/mxq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "mxq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rona_mxq_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
