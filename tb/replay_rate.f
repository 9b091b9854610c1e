build/g1200/src/tb/mxq_tb_model.sv
tb/replay_rate.sv
build/g1200/src/rtl/mxq_clock_gate.sv
build/g1200/src/rtl/mxq_sram.sv
build/g1200/src/rtl/mxq_lfsr.sv
build/g1200/src/rtl/mxq_lane.sv
build/g1200/src/rtl/mxq_packer.sv
build/g1200/src/rtl/mxq_wr_ctrl.sv
build/g1200/src/rtl/mxq_blockmax.sv
build/g1200/src/rtl/mxq_tile_store.sv
build/g1200/src/rtl/mxq_rd_seq.sv
build/g1200/src/rtl/mxq_slice_out.sv
build/g1200/src/rtl/mxq_slice.sv
build/g1200/src/rtl/mxq_reset_ctrl.sv
build/g1200/src/rtl/mxq_in_port.sv
build/g1200/src/rtl/mxq_cfg_decode.sv
build/g1200/src/rtl/mxq_station.sv
build/g1200/src/rtl/mxq_flow_ctrl.sv
build/g1200/src/rtl/mxq_out_merge.sv
build/g1200/src/rtl/rona_mxq.sv
build/g1200/src/model/fakeregfile_128x64.v
build/g1200/src/model/ICGx1_ASAP7_75t_R.v
