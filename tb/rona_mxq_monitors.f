tb/mxq_tb_model.sv
tb/mxq_tb_monitors.sv
tb/rona_mxq_tb.sv
rtl/mxq_clock_gate.sv
rtl/mxq_sram.sv
rtl/mxq_lfsr.sv
rtl/mxq_lane.sv
rtl/mxq_packer.sv
rtl/mxq_wr_ctrl.sv
rtl/mxq_blockmax.sv
rtl/mxq_tile_store.sv
rtl/mxq_rd_seq.sv
rtl/mxq_slice_out.sv
rtl/mxq_slice.sv
rtl/mxq_reset_ctrl.sv
rtl/mxq_in_port.sv
rtl/mxq_cfg_decode.sv
rtl/mxq_station.sv
rtl/mxq_flow_ctrl.sv
rtl/mxq_out_merge.sv
rtl/rona_mxq.sv
model/fakeregfile_128x64.v
model/ICGx1_ASAP7_75t_R.v
