// ============================================================================
// mxq_rd_seq.sv : read steps, bank addresses and transpose rotation
// ============================================================================

module mxq_rd_seq (
    input  logic             clk,
    input  logic             read_clk,
    input  logic             rst_n,
    input  logic             rd_adv,
    output logic             adv,
    output logic             clock_enable,
    input  logic [1:0]       tile_ready,
    input  logic [1:0][2:0]  tile_format,
    input  logic [1:0]       tile_stochastic,
    input  logic [1:0]       tile_row_enable,
    input  logic [1:0]       tile_col_enable,
    input  logic [1:0][31:0] tile_seed,
    input  logic [1:0]       tile_reload,
    output logic             scale_buffer,
    output logic [3:0]       scale_pair,
    input  logic [7:0]       row_scale_even,
    input  logic [7:0]       row_scale_odd,
    input  logic [7:0]       col_scale_even,
    input  logic [7:0]       col_scale_odd,
    output logic [3:0]       rd_enable,
    output logic [6:0]       rd_addr_even,
    output logic [6:0]       rd_addr_odd,
    input  logic [3:0][63:0] rd_data,
    output logic             release_valid,
    output logic             release_buffer,
    output logic             lane_row_valid,
    output logic             lane_col_valid,
    output logic             lane_load,
    output logic [2:0]       lane_format,
    output logic             lane_stochastic,
    output logic [31:0]      lane_seed,
    output logic [7:0]       lane_row_scale_even,
    output logic [7:0]       lane_row_scale_odd,
    output logic [7:0]       lane_col_scale_even,
    output logic [7:0]       lane_col_scale_odd,
    output logic [7:0][15:0] row_elem,
    output logic [7:0][15:0] col_elem,
    output logic             pack_row_valid,
    output logic             pack_col_valid,
    output logic [2:0]       pack_format,
    output logic [2:0]       pack_step,
    output logic [7:0]       pack_row_scale_even,
    output logic [7:0]       pack_row_scale_odd,
    output logic [7:0]       pack_col_scale_even,
    output logic [7:0]       pack_col_scale_odd
);

    // ------------------------------------------------------------------------
    // Advance register and read-side clock enable
    // ------------------------------------------------------------------------

    logic adv_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            adv_q <= 1'b0;
        end else begin
            adv_q <= rd_adv;
        end
    end

    // The gates also open during reset, so the read side is cleared without an advance.
    assign adv          = adv_q;
    assign clock_enable = adv_q | ~rst_n;

    // ------------------------------------------------------------------------
    // Step counter
    // ------------------------------------------------------------------------

    logic [6:0] step_q;
    logic       buffer_q;
    logic       read_start;

    assign read_start = tile_ready[buffer_q];

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            step_q   <= 7'd0;
            buffer_q <= 1'b0;
        end else if (read_start) begin
            step_q <= step_q + 7'd1;
            if (step_q == 7'd127) begin
                buffer_q <= ~buffer_q;
            end
        end
    end

    assign scale_buffer = buffer_q;
    assign scale_pair   = step_q[6:3];

    // ------------------------------------------------------------------------
    // Bank map of the step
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

    // The row reader takes words (a, 2j) and (a, 2j+1), the column reader
    // their transposes, which share the address in the other bank of the parity.
    logic [3:0] word_row;
    logic [3:0] column_even;
    logic [3:0] column_odd;
    logic       upper_even;
    logic       upper_odd;
    logic       diagonal;
    logic [3:0] row_even_bank;
    logic [3:0] row_odd_bank;
    logic [3:0] col_even_bank;
    logic [3:0] col_odd_bank;

    assign word_row      = step_q[6:3];
    assign column_even   = {step_q[2:0], word_row[0]};
    assign column_odd    = {step_q[2:0], ~word_row[0]};
    assign upper_even    = upper_bank(word_row, column_even);
    assign upper_odd     = upper_bank(word_row, column_odd);
    assign diagonal      = (word_row == column_even);

    assign row_even_bank = upper_even ? 4'b0100 : 4'b0001;
    assign row_odd_bank  = upper_odd ? 4'b1000 : 4'b0010;
    assign col_even_bank = diagonal ? row_even_bank : (upper_even ? 4'b0001 : 4'b0100);
    assign col_odd_bank  = upper_odd ? 4'b0010 : 4'b1000;

    // ------------------------------------------------------------------------
    // R0: addresses, bank selects and scales
    // ------------------------------------------------------------------------

    logic       r0_valid;
    logic [3:0] r0_enable;
    logic [6:0] r0_step;
    logic       r0_buffer;
    logic [6:0] r0_addr_even;
    logic [6:0] r0_addr_odd;
    logic [3:0] r0_row_left;
    logic [3:0] r0_row_right;
    logic [3:0] r0_col_left;
    logic [3:0] r0_col_right;
    logic [7:0] r0_row_scale_even;
    logic [7:0] r0_row_scale_odd;
    logic [7:0] r0_col_scale_even;
    logic [7:0] r0_col_scale_odd;

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            r0_valid  <= 1'b0;
            r0_enable <= 4'b0000;
        end else begin
            r0_valid  <= read_start;
            r0_enable <= read_start ? (row_even_bank | row_odd_bank | col_even_bank | col_odd_bank) : 4'b0000;
        end
    end

    // Word (a, 2j) has the parity of a.
    always_ff @(posedge read_clk) begin
        r0_step           <= step_q;
        r0_buffer         <= buffer_q;
        r0_addr_even      <= {buffer_q, word_address(word_row, column_even)};
        r0_addr_odd       <= {buffer_q, word_address(word_row, column_odd)};
        r0_row_left       <= word_row[0] ? row_odd_bank : row_even_bank;
        r0_row_right      <= word_row[0] ? row_even_bank : row_odd_bank;
        r0_col_left       <= word_row[0] ? col_odd_bank : col_even_bank;
        r0_col_right      <= word_row[0] ? col_even_bank : col_odd_bank;
        r0_row_scale_even <= row_scale_even;
        r0_row_scale_odd  <= row_scale_odd;
        r0_col_scale_even <= col_scale_even;
        r0_col_scale_odd  <= col_scale_odd;
    end

    assign rd_enable    = r0_enable & {4{adv_q}};
    assign rd_addr_even = r0_addr_even;
    assign rd_addr_odd  = r0_addr_odd;

    // Buffer release at the advance that reads step 127
    assign release_valid  = adv_q & r0_valid & (r0_step == 7'd127);
    assign release_buffer = r0_buffer;

    // Bank rule
    logic diagonal_left;
    logic diagonal_right;

    assign diagonal_left  = (r0_step[6:3] == {r0_step[2:0], 1'b0});
    assign diagonal_right = (r0_step[6:3] == {r0_step[2:0], 1'b1});

    always_ff @(posedge read_clk) begin
        if (rst_n && r0_valid) begin
            assert ($onehot(r0_row_left) && $onehot(r0_row_right)
                    && $onehot(r0_col_left) && $onehot(r0_col_right))
                else $error("bank select of step %0d is not one-hot", r0_step);
            assert ((r0_row_left & r0_row_right) == 4'b0000 && (r0_col_left & r0_col_right) == 4'b0000
                    && (r0_row_left & r0_col_right) == 4'b0000 && (r0_row_right & r0_col_left) == 4'b0000)
                else $error("bank read twice in step %0d", r0_step);
            assert ((r0_row_left == r0_col_left) == diagonal_left
                    && (r0_row_right == r0_col_right) == diagonal_right)
                else $error("diagonal word not shared, or shared off the diagonal, in step %0d", r0_step);
            assert (r0_enable == (r0_row_left | r0_row_right | r0_col_left | r0_col_right))
                else $error("bank enables disagree with the selects in step %0d", r0_step);
        end
    end

    // ------------------------------------------------------------------------
    // Tile configuration, held for the whole read of the tile
    // ------------------------------------------------------------------------

    logic [2:0]  cfg_format;
    logic        cfg_stochastic;
    logic        cfg_row_enable;
    logic        cfg_col_enable;
    logic [31:0] cfg_seed;
    logic        cfg_reload;

    always_ff @(posedge read_clk) begin
        if (read_start && step_q == 7'd0) begin
            cfg_format     <= tile_format[buffer_q];
            cfg_stochastic <= tile_stochastic[buffer_q];
            cfg_row_enable <= tile_row_enable[buffer_q];
            cfg_col_enable <= tile_col_enable[buffer_q];
            cfg_seed       <= tile_seed[buffer_q];
            cfg_reload     <= tile_reload[buffer_q];
        end
    end

    assign lane_seed = cfg_seed;

    // ------------------------------------------------------------------------
    // R1: SRAM read and rotation into the lane inputs
    // ------------------------------------------------------------------------

    logic       r1_row_valid;
    logic       r1_col_valid;
    logic       r1_load;
    logic [2:0] r1_format;
    logic       r1_stochastic;
    logic [2:0] r1_step;
    logic [3:0] r1_row_left;
    logic [3:0] r1_row_right;
    logic [3:0] r1_col_left;
    logic [3:0] r1_col_right;
    logic [7:0] r1_row_scale_even;
    logic [7:0] r1_row_scale_odd;
    logic [7:0] r1_col_scale_even;
    logic [7:0] r1_col_scale_odd;

    // The load goes to both axes, enabled or not.
    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            r1_row_valid <= 1'b0;
            r1_col_valid <= 1'b0;
            r1_load      <= 1'b0;
        end else begin
            r1_row_valid <= r0_valid & cfg_row_enable;
            r1_col_valid <= r0_valid & cfg_col_enable;
            r1_load      <= r0_valid & cfg_reload & (r0_step == 7'd0);
        end
    end

    always_ff @(posedge read_clk) begin
        r1_format         <= cfg_format;
        r1_stochastic     <= cfg_stochastic;
        r1_step           <= r0_step[2:0];
        r1_row_left       <= r0_row_left;
        r1_row_right      <= r0_row_right;
        r1_col_left       <= r0_col_left;
        r1_col_right      <= r0_col_right;
        r1_row_scale_even <= r0_row_scale_even;
        r1_row_scale_odd  <= r0_row_scale_odd;
        r1_col_scale_even <= r0_col_scale_even;
        r1_col_scale_odd  <= r0_col_scale_odd;
    end

    // Rotation mux, one AND-OR level behind the SRAM outputs
    function automatic logic [63:0] pick(input logic [3:0] select, input logic [3:0][63:0] data);
        return (data[0] & {64{select[0]}}) | (data[1] & {64{select[1]}})
             | (data[2] & {64{select[2]}}) | (data[3] & {64{select[3]}});
    endfunction

    logic [63:0] row_left;
    logic [63:0] row_right;
    logic [63:0] col_left;
    logic [63:0] col_right;

    assign row_left  = pick(r1_row_left, rd_data);
    assign row_right = pick(r1_row_right, rd_data);
    assign col_left  = pick(r1_col_left, rd_data);
    assign col_right = pick(r1_col_right, rd_data);

    // A word holds a 2x2 square. Row lane l takes row l/4, column l%2 of
    // the square, column lane l takes row l%2, column l/4.
    for (genvar lane = 0; lane < 8; lane++) begin : g_rotation
        localparam int ROW_SLOT = 2 * (lane / 4) + lane % 2;
        localparam int COL_SLOT = 2 * (lane % 2) + lane / 4;
        if (lane % 4 < 2) begin : g_left
            assign row_elem[lane] = row_left[16*ROW_SLOT +: 16];
            assign col_elem[lane] = col_left[16*COL_SLOT +: 16];
        end else begin : g_right
            assign row_elem[lane] = row_right[16*ROW_SLOT +: 16];
            assign col_elem[lane] = col_right[16*COL_SLOT +: 16];
        end
    end

    assign lane_row_valid      = r1_row_valid;
    assign lane_col_valid      = r1_col_valid;
    assign lane_load           = r1_load;
    assign lane_format         = r1_format;
    assign lane_stochastic     = r1_stochastic;
    assign lane_row_scale_even = r1_row_scale_even;
    assign lane_row_scale_odd  = r1_row_scale_odd;
    assign lane_col_scale_even = r1_col_scale_even;
    assign lane_col_scale_odd  = r1_col_scale_odd;

    // ------------------------------------------------------------------------
    // Packer controls, delayed by the four lane registers
    // ------------------------------------------------------------------------

    logic [3:0]      pipe_row_valid;
    logic [3:0]      pipe_col_valid;
    logic [3:0][2:0] pipe_format;
    logic [3:0][2:0] pipe_step;
    logic [3:0][7:0] pipe_row_scale_even;
    logic [3:0][7:0] pipe_row_scale_odd;
    logic [3:0][7:0] pipe_col_scale_even;
    logic [3:0][7:0] pipe_col_scale_odd;

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            pipe_row_valid <= 4'b0000;
            pipe_col_valid <= 4'b0000;
        end else begin
            pipe_row_valid <= {pipe_row_valid[2:0], r1_row_valid};
            pipe_col_valid <= {pipe_col_valid[2:0], r1_col_valid};
        end
    end

    always_ff @(posedge read_clk) begin
        pipe_format         <= {pipe_format[2:0], r1_format};
        pipe_step           <= {pipe_step[2:0], r1_step};
        pipe_row_scale_even <= {pipe_row_scale_even[2:0], r1_row_scale_even};
        pipe_row_scale_odd  <= {pipe_row_scale_odd[2:0], r1_row_scale_odd};
        pipe_col_scale_even <= {pipe_col_scale_even[2:0], r1_col_scale_even};
        pipe_col_scale_odd  <= {pipe_col_scale_odd[2:0], r1_col_scale_odd};
    end

    assign pack_row_valid      = pipe_row_valid[3];
    assign pack_col_valid      = pipe_col_valid[3];
    assign pack_format         = pipe_format[3];
    assign pack_step           = pipe_step[3];
    assign pack_row_scale_even = pipe_row_scale_even[3];
    assign pack_row_scale_odd  = pipe_row_scale_odd[3];
    assign pack_col_scale_even = pipe_col_scale_even[3];
    assign pack_col_scale_odd  = pipe_col_scale_odd[3];

endmodule
