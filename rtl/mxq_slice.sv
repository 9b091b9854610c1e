// ============================================================================
// mxq_slice.sv : slice partition with tile store, lanes and packers
// ============================================================================

module mxq_slice #(
    parameter int unsigned LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic         in_valid,
    input  logic         in_type,
    input  logic [127:0] in_data,
    input  logic         rd_adv,
    output logic         rd_free,
    output logic         row_valid,
    output logic [63:0]  row_field,
    output logic [7:0]   row_scale,
    output logic         col_valid,
    output logic [63:0]  col_field,
    output logic [7:0]   col_scale
);

    if (LANES != 8) begin : g_lanes_check
        $fatal(1, "mxq_slice: only LANES = 8 is supported");
    end

    // Chains are stitched after synthesis.
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic             slice_rst_n;
    logic             beat_valid;
    logic [3:0]       beat_row;
    logic [2:0]       beat_pair;
    logic             beat_buffer;
    logic [7:0][7:0]  beat_exponent;
    logic [3:0]       wr_enable;
    logic [6:0]       wr_addr_even;
    logic [6:0]       wr_addr_odd;
    logic [63:0]      wr_word_even;
    logic [63:0]      wr_word_odd;
    logic [1:0][2:0]  tile_format;
    logic [1:0]       tile_stochastic;
    logic [1:0]       tile_row_enable;
    logic [1:0]       tile_col_enable;
    logic [1:0][31:0] tile_seed;
    logic [1:0]       tile_reload;

    mxq_wr_ctrl u_wr_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_type         (in_type),
        .in_data         (in_data),
        .slice_rst_n     (slice_rst_n),
        .beat_valid      (beat_valid),
        .beat_row        (beat_row),
        .beat_pair       (beat_pair),
        .beat_buffer     (beat_buffer),
        .beat_exponent   (beat_exponent),
        .wr_enable       (wr_enable),
        .wr_addr_even    (wr_addr_even),
        .wr_addr_odd     (wr_addr_odd),
        .wr_word_even    (wr_word_even),
        .wr_word_odd     (wr_word_odd),
        .tile_format     (tile_format),
        .tile_stochastic (tile_stochastic),
        .tile_row_enable (tile_row_enable),
        .tile_col_enable (tile_col_enable),
        .tile_seed       (tile_seed),
        .tile_reload     (tile_reload)
    );

    logic       release_valid;
    logic       release_buffer;
    logic       scale_buffer;
    logic [3:0] scale_pair;
    logic [7:0] row_scale_even;
    logic [7:0] row_scale_odd;
    logic [7:0] col_scale_even;
    logic [7:0] col_scale_odd;
    logic [1:0] tile_ready;

    mxq_blockmax u_blockmax (
        .clk            (clk),
        .rst_n          (slice_rst_n),
        .beat_valid     (beat_valid),
        .beat_row       (beat_row),
        .beat_pair      (beat_pair),
        .beat_buffer    (beat_buffer),
        .beat_exponent  (beat_exponent),
        .tile_format    (tile_format),
        .release_valid  (release_valid),
        .release_buffer (release_buffer),
        .scale_buffer   (scale_buffer),
        .scale_pair     (scale_pair),
        .row_scale_even (row_scale_even),
        .row_scale_odd  (row_scale_odd),
        .col_scale_even (col_scale_even),
        .col_scale_odd  (col_scale_odd),
        .tile_ready     (tile_ready)
    );

    logic [3:0]       rd_enable;
    logic [6:0]       rd_addr_even;
    logic [6:0]       rd_addr_odd;
    logic [3:0][63:0] rd_data;

    mxq_tile_store u_tile_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .wr_enable    (wr_enable),
        .wr_addr_even (wr_addr_even),
        .wr_addr_odd  (wr_addr_odd),
        .wr_word_even (wr_word_even),
        .wr_word_odd  (wr_word_odd),
        .rd_enable    (rd_enable),
        .rd_addr_even (rd_addr_even),
        .rd_addr_odd  (rd_addr_odd),
        .rd_data      (rd_data)
    );

    // ------------------------------------------------------------------------
    // Read sequencer and read-side clocks
    // ------------------------------------------------------------------------

    logic             adv;
    logic             clock_enable;
    logic             read_clk;
    logic             row_clk;
    logic             col_clk;
    logic             lane_row_valid;
    logic             lane_col_valid;
    logic             lane_load;
    logic [2:0]       lane_format;
    logic             lane_stochastic;
    logic [31:0]      lane_seed;
    logic [7:0]       lane_row_scale_even;
    logic [7:0]       lane_row_scale_odd;
    logic [7:0]       lane_col_scale_even;
    logic [7:0]       lane_col_scale_odd;
    logic [7:0][15:0] row_elem;
    logic [7:0][15:0] col_elem;
    logic             pack_row_valid;
    logic             pack_col_valid;
    logic [2:0]       pack_format;
    logic [2:0]       pack_step;
    logic [7:0]       pack_row_scale_even;
    logic [7:0]       pack_row_scale_odd;
    logic [7:0]       pack_col_scale_even;
    logic [7:0]       pack_col_scale_odd;

    mxq_rd_seq u_rd_seq (
        .clk                 (clk),
        .read_clk            (read_clk),
        .rst_n               (slice_rst_n),
        .rd_adv              (rd_adv),
        .adv                 (adv),
        .clock_enable        (clock_enable),
        .tile_ready          (tile_ready),
        .tile_format         (tile_format),
        .tile_stochastic     (tile_stochastic),
        .tile_row_enable     (tile_row_enable),
        .tile_col_enable     (tile_col_enable),
        .tile_seed           (tile_seed),
        .tile_reload         (tile_reload),
        .scale_buffer        (scale_buffer),
        .scale_pair          (scale_pair),
        .row_scale_even      (row_scale_even),
        .row_scale_odd       (row_scale_odd),
        .col_scale_even      (col_scale_even),
        .col_scale_odd       (col_scale_odd),
        .rd_enable           (rd_enable),
        .rd_addr_even        (rd_addr_even),
        .rd_addr_odd         (rd_addr_odd),
        .rd_data             (rd_data),
        .release_valid       (release_valid),
        .release_buffer      (release_buffer),
        .lane_row_valid      (lane_row_valid),
        .lane_col_valid      (lane_col_valid),
        .lane_load           (lane_load),
        .lane_format         (lane_format),
        .lane_stochastic     (lane_stochastic),
        .lane_seed           (lane_seed),
        .lane_row_scale_even (lane_row_scale_even),
        .lane_row_scale_odd  (lane_row_scale_odd),
        .lane_col_scale_even (lane_col_scale_even),
        .lane_col_scale_odd  (lane_col_scale_odd),
        .row_elem            (row_elem),
        .col_elem            (col_elem),
        .pack_row_valid      (pack_row_valid),
        .pack_col_valid      (pack_col_valid),
        .pack_format         (pack_format),
        .pack_step           (pack_step),
        .pack_row_scale_even (pack_row_scale_even),
        .pack_row_scale_odd  (pack_row_scale_odd),
        .pack_col_scale_even (pack_col_scale_even),
        .pack_col_scale_odd  (pack_col_scale_odd)
    );

    // Read-side clock gates
    mxq_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    mxq_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    mxq_clock_gate u_col_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (col_clk)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0]      row_code_valid;
    logic [LANES-1:0]      col_code_valid;
    logic [LANES-1:0][7:0] row_code;
    logic [LANES-1:0][7:0] col_code;

    // Row lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_row_lane
        mxq_lane #(
            .INDEX (lane)
        ) u_lane (
            .clk           (row_clk),
            .rst_n         (slice_rst_n),
            .in_valid      (lane_row_valid),
            .in_load       (lane_load),
            .in_elem       (row_elem[lane]),
            .in_scale      ((lane < LANES / 2) ? lane_row_scale_even : lane_row_scale_odd),
            .in_format     (lane_format),
            .in_stochastic (lane_stochastic),
            .seed          (lane_seed),
            .out_valid     (row_code_valid[lane]),
            .out_code      (row_code[lane])
        );
    end

    // Column lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_col_lane
        mxq_lane #(
            .INDEX (LANES + lane)
        ) u_lane (
            .clk           (col_clk),
            .rst_n         (slice_rst_n),
            .in_valid      (lane_col_valid),
            .in_load       (lane_load),
            .in_elem       (col_elem[lane]),
            .in_scale      ((lane < LANES / 2) ? lane_col_scale_even : lane_col_scale_odd),
            .in_format     (lane_format),
            .in_stochastic (lane_stochastic),
            .seed          (lane_seed),
            .out_valid     (col_code_valid[lane]),
            .out_code      (col_code[lane])
        );
    end

    // Lane latency check
    always_ff @(posedge read_clk) begin
        if (slice_rst_n) begin
            assert (row_code_valid == {LANES{pack_row_valid}} && col_code_valid == {LANES{pack_col_valid}})
                else $error("lane output valid out of step with the packer controls");
        end
    end

    // ------------------------------------------------------------------------
    // Packers and output registers
    // ------------------------------------------------------------------------

    logic        row_packer_valid;
    logic [63:0] row_packer_field;
    logic [7:0]  row_packer_scale;
    logic        col_packer_valid;
    logic [63:0] col_packer_field;
    logic [7:0]  col_packer_scale;

    mxq_packer u_row_packer (
        .clk           (row_clk),
        .rst_n         (slice_rst_n),
        .in_valid      (pack_row_valid),
        .in_format     (pack_format),
        .in_step       (pack_step),
        .in_even       (row_code[LANES/2-1:0]),
        .in_odd        (row_code[LANES-1:LANES/2]),
        .in_scale_even (pack_row_scale_even),
        .in_scale_odd  (pack_row_scale_odd),
        .out_valid     (row_packer_valid),
        .out_field     (row_packer_field),
        .out_scale     (row_packer_scale)
    );

    mxq_packer u_col_packer (
        .clk           (col_clk),
        .rst_n         (slice_rst_n),
        .in_valid      (pack_col_valid),
        .in_format     (pack_format),
        .in_step       (pack_step),
        .in_even       (col_code[LANES/2-1:0]),
        .in_odd        (col_code[LANES-1:LANES/2]),
        .in_scale_even (pack_col_scale_even),
        .in_scale_odd  (pack_col_scale_odd),
        .out_valid     (col_packer_valid),
        .out_field     (col_packer_field),
        .out_scale     (col_packer_scale)
    );

    mxq_slice_out u_slice_out (
        .clk              (clk),
        .read_clk         (read_clk),
        .rst_n            (slice_rst_n),
        .adv              (adv),
        .release_valid    (release_valid),
        .row_packer_valid (row_packer_valid),
        .row_packer_field (row_packer_field),
        .row_packer_scale (row_packer_scale),
        .col_packer_valid (col_packer_valid),
        .col_packer_field (col_packer_field),
        .col_packer_scale (col_packer_scale),
        .rd_free          (rd_free),
        .row_valid        (row_valid),
        .row_field        (row_field),
        .row_scale        (row_scale),
        .col_valid        (col_valid),
        .col_field        (col_field),
        .col_scale        (col_scale)
    );

endmodule
