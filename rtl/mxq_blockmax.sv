// ============================================================================
// mxq_blockmax.sv : block maxima, E8M0 scales and scale store
// ============================================================================

module mxq_blockmax (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            beat_valid,
    input  logic [3:0]      beat_row,
    input  logic [2:0]      beat_pair,
    input  logic            beat_buffer,
    input  logic [7:0][7:0] beat_exponent,
    input  logic [1:0][2:0] tile_format,
    input  logic            release_valid,
    input  logic            release_buffer,
    input  logic            scale_buffer,
    input  logic [3:0]      scale_pair,
    output logic [7:0]      row_scale_even,
    output logic [7:0]      row_scale_odd,
    output logic [7:0]      col_scale_even,
    output logic [7:0]      col_scale_odd,
    output logic [1:0]      tile_ready
);

    // ------------------------------------------------------------------------
    // Scale rule
    // ------------------------------------------------------------------------

    function automatic logic [7:0] maximum3(input logic [7:0] first, input logic [7:0] second,
                                            input logic [7:0] third);
        logic first_ge_second;
        logic first_ge_third;
        logic second_ge_third;
        first_ge_second = first >= second;
        first_ge_third  = first >= third;
        second_ge_third = second >= third;
        if (first_ge_second && first_ge_third) begin
            return first;
        end
        return second_ge_third ? second : third;
    endfunction

    function automatic logic [7:0] maximum2(input logic [7:0] first, input logic [7:0] second);
        return (first >= second) ? first : second;
    endfunction

    function automatic logic [3:0] largest_exponent(input logic [2:0] format);
        case (format)
            3'd1:    return 4'd15;
            3'd2:    return 4'd4;
            3'd3:    return 4'd2;
            3'd4:    return 4'd2;
            default: return 4'd8;
        endcase
    endfunction

    // E8M0 scale of a block
    function automatic logic [7:0] block_scale(input logic [7:0] maximum, input logic [2:0] format);
        logic [7:0] emax;
        emax = {4'd0, largest_exponent(format)};
        if (maximum == 8'hFF) begin
            return 8'hFF;
        end
        return (maximum >= emax) ? maximum - emax : 8'd0;
    endfunction

    // ------------------------------------------------------------------------
    // W1: column maxima and beat row maxima
    // ------------------------------------------------------------------------

    logic [31:0][7:0] column_max;
    logic             first_row;

    assign first_row = (beat_row == 4'd0);

    // Three-input maximum per column
    for (genvar column = 0; column < 32; column++) begin : g_column
        always_ff @(posedge clk) begin
            if (beat_valid && beat_pair == 3'(column / 4)) begin
                column_max[column] <= maximum3(column_max[column] & {8{~first_row}},
                                               beat_exponent[column % 4],
                                               beat_exponent[column % 4 + 4]);
            end
        end
    end

    logic [7:0] beat_max_even;
    logic [7:0] beat_max_odd;
    logic       w2_valid;
    logic       w2_first;
    logic       w2_row_end;
    logic [3:0] w2_row;
    logic       w2_buffer;

    always_ff @(posedge clk) begin
        beat_max_even <= maximum2(maximum2(beat_exponent[0], beat_exponent[1]),
                                  maximum2(beat_exponent[2], beat_exponent[3]));
        beat_max_odd  <= maximum2(maximum2(beat_exponent[4], beat_exponent[5]),
                                  maximum2(beat_exponent[6], beat_exponent[7]));
        w2_first      <= (beat_pair == 3'd0);
        w2_row_end    <= (beat_pair == 3'd7);
        w2_row        <= beat_row;
        w2_buffer     <= beat_buffer;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w2_valid <= 1'b0;
        end else begin
            w2_valid <= beat_valid;
        end
    end

    // ------------------------------------------------------------------------
    // W2: row maxima, column scales at tile end
    // ------------------------------------------------------------------------

    logic [7:0] row_max_even;
    logic [7:0] row_max_odd;
    logic       w3_row_end;
    logic [3:0] w3_row;
    logic       w3_buffer;

    always_ff @(posedge clk) begin
        if (w2_valid) begin
            row_max_even <= maximum2(row_max_even & {8{~w2_first}}, beat_max_even);
            row_max_odd  <= maximum2(row_max_odd & {8{~w2_first}}, beat_max_odd);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w3_row_end <= 1'b0;
        end else begin
            w3_row_end <= w2_valid & w2_row_end;
        end
    end

    always_ff @(posedge clk) begin
        w3_row    <= w2_row;
        w3_buffer <= w2_buffer;
    end

    logic [1:0][31:0][7:0] row_scale;
    logic [1:0][31:0][7:0] col_scale;

    // The next tile may update columns 0 to 3 at this edge, after their values are taken.
    always_ff @(posedge clk) begin
        if (w2_valid && w2_row_end && w2_row == 4'd15) begin
            for (int column = 0; column < 32; column++) begin
                col_scale[w2_buffer][column] <= block_scale(column_max[column], tile_format[w2_buffer]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // W3: row scales, tile ready
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (w3_row_end) begin
            row_scale[w3_buffer][{w3_row, 1'b0}] <= block_scale(row_max_even, tile_format[w3_buffer]);
            row_scale[w3_buffer][{w3_row, 1'b1}] <= block_scale(row_max_odd, tile_format[w3_buffer]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_ready <= 2'b00;
        end else begin
            if (w3_row_end && w3_row == 4'd15) begin
                tile_ready[w3_buffer] <= 1'b1;
            end
            if (release_valid) begin
                tile_ready[release_buffer] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scale read port
    // ------------------------------------------------------------------------

    assign row_scale_even = row_scale[scale_buffer][{scale_pair, 1'b0}];
    assign row_scale_odd  = row_scale[scale_buffer][{scale_pair, 1'b1}];
    assign col_scale_even = col_scale[scale_buffer][{scale_pair, 1'b0}];
    assign col_scale_odd  = col_scale[scale_buffer][{scale_pair, 1'b1}];

endmodule
