{
  "top": "mxq_slice",
  "files": [
    "build/eco1/src/rtl/mxq_clock_gate.sv",
    "build/eco1/src/rtl/mxq_sram.sv",
    "build/eco1/src/rtl/mxq_lfsr.sv",
    "build/eco1/src/rtl/mxq_lane.sv",
    "build/eco1/src/rtl/mxq_packer.sv",
    "build/eco1/src/rtl/mxq_wr_ctrl.sv",
    "build/eco1/src/rtl/mxq_blockmax.sv",
    "build/eco1/src/rtl/mxq_tile_store.sv",
    "build/eco1/src/rtl/mxq_rd_seq.sv",
    "build/eco1/src/rtl/mxq_slice_out.sv",
    "build/eco1/src/rtl/mxq_slice.sv"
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
      "build/eco1/src/rtl/mxq_reset_ctrl.sv",
      "build/eco1/src/rtl/mxq_in_port.sv",
      "build/eco1/src/rtl/mxq_cfg_decode.sv",
      "build/eco1/src/rtl/mxq_station.sv",
      "build/eco1/src/rtl/mxq_flow_ctrl.sv",
      "build/eco1/src/rtl/mxq_out_merge.sv",
      "build/eco1/src/rtl/rona_mxq.sv",
      "build/eco1/src/tb/mxq_tb_model.sv",
      "build/eco1/src/tb/rona_mxq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "spec": "build/eco1/src/doc/plan.rst",
  "model": "build/eco1/src/model/mxq_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxq_slice.func.sdc"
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
