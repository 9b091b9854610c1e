// ============================================================================
// mxq_wr_ctrl.sv : slice input register, write addresses, configuration
// ============================================================================

module mxq_wr_ctrl (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic             in_type,
    input  logic [127:0]     in_data,
    output logic             slice_rst_n,
    output logic             beat_valid,
    output logic [3:0]       beat_row,
    output logic [2:0]       beat_pair,
    output logic             beat_buffer,
    output logic [7:0][7:0]  beat_exponent,
    output logic [3:0]       wr_enable,
    output logic [6:0]       wr_addr_even,
    output logic [6:0]       wr_addr_odd,
    output logic [63:0]      wr_word_even,
    output logic [63:0]      wr_word_odd,
    output logic [1:0][2:0]  tile_format,
    output logic [1:0]       tile_stochastic,
    output logic [1:0]       tile_row_enable,
    output logic [1:0]       tile_col_enable,
    output logic [1:0][31:0] tile_seed,
    output logic [1:0]       tile_reload
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic         rst_n_q;
    logic         in_valid_q;
    logic         in_type_q;
    logic [127:0] in_data_q;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            in_valid_q <= 1'b0;
            in_type_q  <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            in_type_q  <= in_type;
        end
    end

    always_ff @(posedge clk) begin
        in_data_q <= in_data;
    end

    assign slice_rst_n = rst_n_q;

    logic data_beat;
    logic config_beat;

    assign data_beat   = rst_n_q & in_valid_q & ~in_type_q;
    assign config_beat = rst_n_q & in_valid_q & in_type_q;

    // ------------------------------------------------------------------------
    // Beat counter and buffer select
    // ------------------------------------------------------------------------

    logic [6:0] beat_q;
    logic       buffer_q;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            beat_q   <= 7'd0;
            buffer_q <= 1'b0;
        end else if (data_beat) begin
            beat_q <= beat_q + 7'd1;
            if (beat_q == 7'd127) begin
                buffer_q <= ~buffer_q;
            end
        end
    end

    assign beat_valid  = data_beat;
    assign beat_row    = beat_q[6:3];
    assign beat_pair   = beat_q[2:0];
    assign beat_buffer = buffer_q;

    for (genvar element = 0; element < 8; element++) begin : g_exponent
        assign beat_exponent[element] = in_data_q[16*element+7 +: 8];
    end

    // ------------------------------------------------------------------------
    // Write addresses
    // ------------------------------------------------------------------------

    // Address of word (R, C) in its bank
    function automatic logic [5:0] word_address(input logic [3:0] row, input logic [3:0] column);
        logic [2:0] low;
        logic [2:0] high;
        low  = (row[3:1] < column[3:1]) ? row[3:1] : column[3:1];
        high = (row[3:1] < column[3:1]) ? column[3:1] : row[3:1];
        if (row[0] ^ column[0]) begin
            return row[0] ? {column[3:1], row[3:1]} : {row[3:1], column[3:1]};
        end
        return row[0] ? {high, low} : {low, high};
    endfunction

    // Upper bank of a parity: below the diagonal, or on it in an odd row.
    function automatic logic upper_bank(input logic [3:0] row, input logic [3:0] column);
        return (row > column) | ((row == column) & row[0]);
    endfunction

    // Words (R, 2j) and (R, 2j+1) of the beat
    logic [3:0]  column_even;
    logic [3:0]  column_odd;
    logic        upper_even;
    logic        upper_odd;
    logic [63:0] word_left;
    logic [63:0] word_right;

    assign column_even = {beat_pair, beat_row[0]};
    assign column_odd  = {beat_pair, ~beat_row[0]};
    assign upper_even  = upper_bank(beat_row, column_even);
    assign upper_odd   = upper_bank(beat_row, column_odd);

    assign word_left  = {in_data_q[95:80], in_data_q[79:64], in_data_q[31:16], in_data_q[15:0]};
    assign word_right = {in_data_q[127:112], in_data_q[111:96], in_data_q[63:48], in_data_q[47:32]};

    assign wr_addr_even = {buffer_q, word_address(beat_row, column_even)};
    assign wr_addr_odd  = {buffer_q, word_address(beat_row, column_odd)};
    assign wr_word_even = beat_row[0] ? word_right : word_left;
    assign wr_word_odd  = beat_row[0] ? word_left : word_right;

    assign wr_enable[0] = data_beat & ~upper_even;
    assign wr_enable[1] = data_beat & ~upper_odd;
    assign wr_enable[2] = data_beat & upper_even;
    assign wr_enable[3] = data_beat & upper_odd;

    // ------------------------------------------------------------------------
    // Pending configuration
    // ------------------------------------------------------------------------

    logic [2:0]  pending_format;
    logic        pending_stochastic;
    logic        pending_row_enable;
    logic        pending_col_enable;
    logic [31:0] pending_seed;
    logic        pending_reload;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            pending_format     <= 3'd0;
            pending_stochastic <= 1'b0;
            pending_row_enable <= 1'b1;
            pending_col_enable <= 1'b1;
            pending_seed       <= 32'd0;
            pending_reload     <= 1'b1;
        end else if (config_beat) begin
            pending_format     <= in_data_q[2:0];
            pending_stochastic <= in_data_q[3];
            pending_row_enable <= in_data_q[4];
            pending_col_enable <= in_data_q[5];
            pending_seed       <= in_data_q[63:32];
            pending_reload     <= 1'b1;
        end else if (data_beat && beat_q == 7'd0) begin
            pending_reload <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Tile configuration per buffer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (data_beat && beat_q == 7'd0) begin
            tile_format[buffer_q]     <= pending_format;
            tile_stochastic[buffer_q] <= pending_stochastic;
            tile_row_enable[buffer_q] <= pending_row_enable;
            tile_col_enable[buffer_q] <= pending_col_enable;
            tile_seed[buffer_q]       <= pending_seed;
            tile_reload[buffer_q]     <= pending_reload;
        end
    end

endmodule
