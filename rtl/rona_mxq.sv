// ============================================================================
// rona_mxq.sv : MX quantizer and packer top level
// ============================================================================

module rona_mxq (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic [35:0]   scan_in,
    output logic [35:0]   scan_out,
    input  logic          in_valid,
    input  logic          in_type,
    input  logic [1023:0] in_data,
    output logic          in_credit,
    output logic          in_link_up,
    output logic          out_row_valid,
    output logic [511:0]  out_row_data,
    output logic [63:0]   out_row_scale,
    output logic [7:0]    out_row_mask,
    input  logic          out_row_credit,
    output logic          out_row_link_up,
    output logic          out_col_valid,
    output logic [511:0]  out_col_data,
    output logic [63:0]   out_col_scale,
    output logic [7:0]    out_col_mask,
    input  logic          out_col_credit,
    output logic          out_col_link_up
);

    logic          top_rst_n;

    logic          in_valid_q;
    logic          in_type_q;
    logic [1023:0] in_data_q;
    logic [7:0]    beat_valid;

    logic          rd_adv;
    logic          rd_free;
    logic          slot_due;
    logic          row_credit;
    logic          row_empty;
    logic          col_credit;
    logic          col_empty;

    logic [3:0]    station_rst_n;
    logic [3:0]    station_adv;
    logic [3:0]    station_type;
    logic [7:0]    slice_in_valid;
    logic [1023:0] slice_in_data;

    logic [7:0]    slice_rd_free;
    logic [7:0]    slice_row_valid;
    logic [511:0]  slice_row_field;
    logic [63:0]   slice_row_scale;
    logic [7:0]    slice_col_valid;
    logic [511:0]  slice_col_field;
    logic [63:0]   slice_col_scale;

    logic [7:0]    up_rd_free;
    logic [7:0]    up_row_valid;
    logic [511:0]  up_row_field;
    logic [63:0]   up_row_scale;
    logic [7:0]    up_col_valid;
    logic [511:0]  up_col_field;
    logic [63:0]   up_col_scale;

    // ==========================================================================
    // Reset and input side
    // ==========================================================================

    mxq_reset_ctrl u_reset (
        .clk               (clk),
        .rst_n             (rst_n),
        .rst_n_q           (top_rst_n),
        .in_link_up_q      (in_link_up),
        .out_row_link_up_q (out_row_link_up),
        .out_col_link_up_q (out_col_link_up)
    );

    mxq_in_port u_in_port (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .link_up     (in_link_up),
        .in_valid    (in_valid),
        .in_type     (in_type),
        .in_data     (in_data),
        .rd_free     (rd_free),
        .in_valid_q  (in_valid_q),
        .in_type_q   (in_type_q),
        .in_data_q   (in_data_q),
        .in_credit_q (in_credit)
    );

    mxq_cfg_decode u_cfg_decode (
        .in_valid    (in_valid_q),
        .in_type     (in_type_q),
        .in_data     (in_data_q),
        .slice_valid (beat_valid)
    );

    // ==========================================================================
    // Down stations
    // ==========================================================================

    mxq_station #(
        .DATA_W (256),
        .CTRL_W (4)
    ) u_dn_station0 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   (in_data_q[255:0]),
        .ctrl_in   ({rd_adv, in_type_q, beat_valid[1:0]}),
        .rst_n_out (station_rst_n[0]),
        .data_q    (slice_in_data[255:0]),
        .ctrl_q    ({station_adv[0], station_type[0], slice_in_valid[1:0]})
    );

    mxq_station #(
        .DATA_W (256),
        .CTRL_W (4)
    ) u_dn_station1 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   (in_data_q[511:256]),
        .ctrl_in   ({rd_adv, in_type_q, beat_valid[3:2]}),
        .rst_n_out (station_rst_n[1]),
        .data_q    (slice_in_data[511:256]),
        .ctrl_q    ({station_adv[1], station_type[1], slice_in_valid[3:2]})
    );

    mxq_station #(
        .DATA_W (256),
        .CTRL_W (4)
    ) u_dn_station2 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   (in_data_q[767:512]),
        .ctrl_in   ({rd_adv, in_type_q, beat_valid[5:4]}),
        .rst_n_out (station_rst_n[2]),
        .data_q    (slice_in_data[767:512]),
        .ctrl_q    ({station_adv[2], station_type[2], slice_in_valid[5:4]})
    );

    mxq_station #(
        .DATA_W (256),
        .CTRL_W (4)
    ) u_dn_station3 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   (in_data_q[1023:768]),
        .ctrl_in   ({rd_adv, in_type_q, beat_valid[7:6]}),
        .rst_n_out (station_rst_n[3]),
        .data_q    (slice_in_data[1023:768]),
        .ctrl_q    ({station_adv[3], station_type[3], slice_in_valid[7:6]})
    );

    // ==========================================================================
    // Slices
    // ==========================================================================

    mxq_slice u_slice0 (
        .clk       (clk),
        .rst_n     (station_rst_n[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0]),
        .in_valid  (slice_in_valid[0]),
        .in_type   (station_type[0]),
        .in_data   (slice_in_data[127:0]),
        .rd_adv    (station_adv[0]),
        .rd_free   (slice_rd_free[0]),
        .row_valid (slice_row_valid[0]),
        .row_field (slice_row_field[63:0]),
        .row_scale (slice_row_scale[7:0]),
        .col_valid (slice_col_valid[0]),
        .col_field (slice_col_field[63:0]),
        .col_scale (slice_col_scale[7:0])
    );

    mxq_slice u_slice1 (
        .clk       (clk),
        .rst_n     (station_rst_n[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4]),
        .in_valid  (slice_in_valid[1]),
        .in_type   (station_type[0]),
        .in_data   (slice_in_data[255:128]),
        .rd_adv    (station_adv[0]),
        .rd_free   (slice_rd_free[1]),
        .row_valid (slice_row_valid[1]),
        .row_field (slice_row_field[127:64]),
        .row_scale (slice_row_scale[15:8]),
        .col_valid (slice_col_valid[1]),
        .col_field (slice_col_field[127:64]),
        .col_scale (slice_col_scale[15:8])
    );

    mxq_slice u_slice2 (
        .clk       (clk),
        .rst_n     (station_rst_n[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8]),
        .in_valid  (slice_in_valid[2]),
        .in_type   (station_type[1]),
        .in_data   (slice_in_data[383:256]),
        .rd_adv    (station_adv[1]),
        .rd_free   (slice_rd_free[2]),
        .row_valid (slice_row_valid[2]),
        .row_field (slice_row_field[191:128]),
        .row_scale (slice_row_scale[23:16]),
        .col_valid (slice_col_valid[2]),
        .col_field (slice_col_field[191:128]),
        .col_scale (slice_col_scale[23:16])
    );

    mxq_slice u_slice3 (
        .clk       (clk),
        .rst_n     (station_rst_n[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12]),
        .in_valid  (slice_in_valid[3]),
        .in_type   (station_type[1]),
        .in_data   (slice_in_data[511:384]),
        .rd_adv    (station_adv[1]),
        .rd_free   (slice_rd_free[3]),
        .row_valid (slice_row_valid[3]),
        .row_field (slice_row_field[255:192]),
        .row_scale (slice_row_scale[31:24]),
        .col_valid (slice_col_valid[3]),
        .col_field (slice_col_field[255:192]),
        .col_scale (slice_col_scale[31:24])
    );

    mxq_slice u_slice4 (
        .clk       (clk),
        .rst_n     (station_rst_n[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16]),
        .in_valid  (slice_in_valid[4]),
        .in_type   (station_type[2]),
        .in_data   (slice_in_data[639:512]),
        .rd_adv    (station_adv[2]),
        .rd_free   (slice_rd_free[4]),
        .row_valid (slice_row_valid[4]),
        .row_field (slice_row_field[319:256]),
        .row_scale (slice_row_scale[39:32]),
        .col_valid (slice_col_valid[4]),
        .col_field (slice_col_field[319:256]),
        .col_scale (slice_col_scale[39:32])
    );

    mxq_slice u_slice5 (
        .clk       (clk),
        .rst_n     (station_rst_n[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[23:20]),
        .scan_out  (scan_out[23:20]),
        .in_valid  (slice_in_valid[5]),
        .in_type   (station_type[2]),
        .in_data   (slice_in_data[767:640]),
        .rd_adv    (station_adv[2]),
        .rd_free   (slice_rd_free[5]),
        .row_valid (slice_row_valid[5]),
        .row_field (slice_row_field[383:320]),
        .row_scale (slice_row_scale[47:40]),
        .col_valid (slice_col_valid[5]),
        .col_field (slice_col_field[383:320]),
        .col_scale (slice_col_scale[47:40])
    );

    mxq_slice u_slice6 (
        .clk       (clk),
        .rst_n     (station_rst_n[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[27:24]),
        .scan_out  (scan_out[27:24]),
        .in_valid  (slice_in_valid[6]),
        .in_type   (station_type[3]),
        .in_data   (slice_in_data[895:768]),
        .rd_adv    (station_adv[3]),
        .rd_free   (slice_rd_free[6]),
        .row_valid (slice_row_valid[6]),
        .row_field (slice_row_field[447:384]),
        .row_scale (slice_row_scale[55:48]),
        .col_valid (slice_col_valid[6]),
        .col_field (slice_col_field[447:384]),
        .col_scale (slice_col_scale[55:48])
    );

    mxq_slice u_slice7 (
        .clk       (clk),
        .rst_n     (station_rst_n[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[31:28]),
        .scan_out  (scan_out[31:28]),
        .in_valid  (slice_in_valid[7]),
        .in_type   (station_type[3]),
        .in_data   (slice_in_data[1023:896]),
        .rd_adv    (station_adv[3]),
        .rd_free   (slice_rd_free[7]),
        .row_valid (slice_row_valid[7]),
        .row_field (slice_row_field[511:448]),
        .row_scale (slice_row_scale[63:56]),
        .col_valid (slice_col_valid[7]),
        .col_field (slice_col_field[511:448]),
        .col_scale (slice_col_scale[63:56])
    );

    // Top scan chains
    // Chains 32 to 35 are stitched after synthesis.
    assign scan_out[35:32] = 4'd0;

    // ==========================================================================
    // Up stations
    // ==========================================================================

    mxq_station #(
        .DATA_W (288),
        .CTRL_W (6)
    ) u_up_station0 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   ({slice_col_scale[15:0], slice_col_field[127:0], slice_row_scale[15:0], slice_row_field[127:0]}),
        .ctrl_in   ({slice_rd_free[1:0], slice_col_valid[1:0], slice_row_valid[1:0]}),
        .rst_n_out (),
        .data_q    ({up_col_scale[15:0], up_col_field[127:0], up_row_scale[15:0], up_row_field[127:0]}),
        .ctrl_q    ({up_rd_free[1:0], up_col_valid[1:0], up_row_valid[1:0]})
    );

    mxq_station #(
        .DATA_W (288),
        .CTRL_W (6)
    ) u_up_station1 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   ({slice_col_scale[31:16], slice_col_field[255:128], slice_row_scale[31:16], slice_row_field[255:128]}),
        .ctrl_in   ({slice_rd_free[3:2], slice_col_valid[3:2], slice_row_valid[3:2]}),
        .rst_n_out (),
        .data_q    ({up_col_scale[31:16], up_col_field[255:128], up_row_scale[31:16], up_row_field[255:128]}),
        .ctrl_q    ({up_rd_free[3:2], up_col_valid[3:2], up_row_valid[3:2]})
    );

    mxq_station #(
        .DATA_W (288),
        .CTRL_W (6)
    ) u_up_station2 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   ({slice_col_scale[47:32], slice_col_field[383:256], slice_row_scale[47:32], slice_row_field[383:256]}),
        .ctrl_in   ({slice_rd_free[5:4], slice_col_valid[5:4], slice_row_valid[5:4]}),
        .rst_n_out (),
        .data_q    ({up_col_scale[47:32], up_col_field[383:256], up_row_scale[47:32], up_row_field[383:256]}),
        .ctrl_q    ({up_rd_free[5:4], up_col_valid[5:4], up_row_valid[5:4]})
    );

    mxq_station #(
        .DATA_W (288),
        .CTRL_W (6)
    ) u_up_station3 (
        .clk       (clk),
        .rst_n_in  (top_rst_n),
        .data_in   ({slice_col_scale[63:48], slice_col_field[511:384], slice_row_scale[63:48], slice_row_field[511:384]}),
        .ctrl_in   ({slice_rd_free[7:6], slice_col_valid[7:6], slice_row_valid[7:6]}),
        .rst_n_out (),
        .data_q    ({up_col_scale[63:48], up_col_field[511:384], up_row_scale[63:48], up_row_field[511:384]}),
        .ctrl_q    ({up_rd_free[7:6], up_col_valid[7:6], up_row_valid[7:6]})
    );

    // ==========================================================================
    // Flow control and outputs
    // ==========================================================================

    mxq_flow_ctrl u_flow_ctrl (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .row_credit    (row_credit),
        .row_empty     (row_empty),
        .col_credit    (col_credit),
        .col_empty     (col_empty),
        .slice_rd_free (up_rd_free),
        .rd_adv_q      (rd_adv),
        .slot_due      (slot_due),
        .rd_free_q     (rd_free)
    );

    mxq_out_merge u_out_row (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .slice_valid (up_row_valid),
        .slice_field (up_row_field),
        .slice_scale (up_row_scale),
        .slot_due    (slot_due),
        .out_credit  (out_row_credit),
        .valid_q     (out_row_valid),
        .data_q      (out_row_data),
        .scale_q     (out_row_scale),
        .mask_q      (out_row_mask),
        .credit_q    (row_credit),
        .empty_q     (row_empty)
    );

    mxq_out_merge u_out_col (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .slice_valid (up_col_valid),
        .slice_field (up_col_field),
        .slice_scale (up_col_scale),
        .slot_due    (slot_due),
        .out_credit  (out_col_credit),
        .valid_q     (out_col_valid),
        .data_q      (out_col_data),
        .scale_q     (out_col_scale),
        .mask_q      (out_col_mask),
        .credit_q    (col_credit),
        .empty_q     (col_empty)
    );

endmodule
