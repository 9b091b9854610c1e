{
  "top": "rona_mxq",
  "files": [
    "rtl/mxq_clock_gate.sv",
    "rtl/mxq_sram.sv",
    "rtl/mxq_lfsr.sv",
    "rtl/mxq_lane.sv",
    "rtl/mxq_packer.sv",
    "rtl/mxq_wr_ctrl.sv",
    "rtl/mxq_blockmax.sv",
    "rtl/mxq_tile_store.sv",
    "rtl/mxq_rd_seq.sv",
    "rtl/mxq_slice_out.sv",
    "rtl/mxq_slice.sv",
    "rtl/mxq_reset_ctrl.sv",
    "rtl/mxq_in_port.sv",
    "rtl/mxq_cfg_decode.sv",
    "rtl/mxq_station.sv",
    "rtl/mxq_flow_ctrl.sv",
    "rtl/mxq_out_merge.sv",
    "rtl/rona_mxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/mxq_tb_model.sv",
      "tb/rona_mxq_tb.sv"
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
      "+test=seeds +stall=1",
      "+test=seeds +stall=2",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=config_mid"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "mxq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rona_mxq.func.sdc"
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
