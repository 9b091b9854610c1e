// ============================================================================
// mxq_lane.sv : scale, round, saturate and encode one element
// ============================================================================

module mxq_lane #(
    parameter int unsigned INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_load,
    input  logic [15:0] in_elem,
    input  logic [7:0]  in_scale,
    input  logic [2:0]  in_format,
    input  logic        in_stochastic,
    input  logic [31:0] seed,
    output logic        out_valid,
    output logic [7:0]  out_code
);

    // ------------------------------------------------------------------------
    // Format table
    // ------------------------------------------------------------------------

    // Reserved codes never reach the lane and decode as E4M3.
    function automatic logic [1:0] mantissa_bits(input logic [2:0] format);
        case (format)
            3'd1:    return 2'd2;
            3'd2:    return 2'd2;
            3'd3:    return 2'd3;
            3'd4:    return 2'd1;
            default: return 2'd3;
        endcase
    endfunction

    function automatic logic [3:0] exponent_bias(input logic [2:0] format);
        case (format)
            3'd1:    return 4'd15;
            3'd2:    return 4'd3;
            3'd3:    return 4'd1;
            3'd4:    return 4'd1;
            default: return 4'd7;
        endcase
    endfunction

    function automatic logic signed [5:0] denormal_offset(input logic [2:0] format);
        case (format)
            3'd1:    return -6'sd9;
            3'd2:    return 6'sd3;
            3'd3:    return 6'sd4;
            3'd4:    return 6'sd6;
            default: return -6'sd2;
        endcase
    endfunction

    function automatic logic [7:0] largest_code(input logic [2:0] format);
        case (format)
            3'd1:    return 8'h7B;
            3'd2:    return 8'h1F;
            3'd3:    return 8'h1F;
            3'd4:    return 8'h07;
            default: return 8'h7E;
        endcase
    endfunction

    function automatic logic [7:0] sign_mask(input logic [2:0] format);
        case (format)
            3'd2:    return 8'h20;
            3'd3:    return 8'h20;
            3'd4:    return 8'h08;
            default: return 8'h80;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        in_valid_q;
    logic        in_load_q;
    logic [15:0] in_elem_q;
    logic [7:0]  in_scale_q;
    logic [2:0]  in_format_q;
    logic        in_stochastic_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_load_q  <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            in_load_q  <= in_load;
        end
    end

    always_ff @(posedge clk) begin
        in_elem_q       <= in_elem;
        in_scale_q      <= in_scale;
        in_format_q     <= in_format;
        in_stochastic_q <= in_stochastic;
    end

    // ------------------------------------------------------------------------
    // L1: exponent difference, shift amount, class
    // ------------------------------------------------------------------------

    logic              nan_scale;
    logic [7:0]        exponent;
    logic [1:0]        in_mantissa_bits;
    logic signed [9:0] target_exponent;
    logic signed [9:0] denormal_shift;
    logic              normal;
    logic [4:0]        shift;

    assign nan_scale        = (in_scale_q == 8'hFF);
    assign exponent         = in_elem_q[14:7];
    assign in_mantissa_bits = mantissa_bits(in_format_q);

    assign target_exponent = $signed({2'b00, exponent})
                           - $signed({2'b00, in_scale_q})
                           + $signed({6'b0, exponent_bias(in_format_q)});

    assign normal = (target_exponent > 10'sd0);

    // Taken from the inputs rather than from target_exponent, to keep L1 one adder deep.
    assign denormal_shift = $signed({2'b00, in_scale_q})
                          - $signed({2'b00, exponent})
                          + 10'(denormal_offset(in_format_q));

    // Shift amount, clamped at 31
    always_comb begin
        if (normal) begin
            shift = 5'd7 - {3'b0, in_mantissa_bits};
        end else if (denormal_shift > 10'sd31) begin
            shift = 5'd31;
        end else begin
            shift = denormal_shift[4:0];
        end
    end

    logic       l1_valid;
    logic       l1_load;
    logic       l1_sign;
    logic       l1_zero;
    logic       l1_normal;
    logic [8:0] l1_exponent;
    logic [6:0] l1_mantissa;
    logic [4:0] l1_shift;
    logic [2:0] l1_format;
    logic       l1_stochastic;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l1_load  <= 1'b0;
        end else begin
            l1_valid <= in_valid_q;
            l1_load  <= in_load_q;
        end
    end

    always_ff @(posedge clk) begin
        l1_sign       <= in_elem_q[15] & ~nan_scale;
        l1_zero       <= (exponent == 8'h00) | nan_scale;
        l1_normal     <= normal;
        l1_exponent   <= target_exponent[8:0];
        l1_mantissa   <= in_elem_q[6:0];
        l1_shift      <= shift;
        l1_format     <= in_format_q;
        l1_stochastic <= in_stochastic_q;
    end

    // ------------------------------------------------------------------------
    // L2: alignment shift, overflow, random draw
    // ------------------------------------------------------------------------

    logic [1:0]  l1_mantissa_bits;
    logic [23:0] aligned;
    logic [6:0]  mantissa_top;
    logic [11:0] normal_value;
    logic [7:0]  truncated;
    logic        overflow;
    logic [15:0] random;

    assign l1_mantissa_bits = mantissa_bits(l1_format);
    assign aligned          = {1'b1, l1_mantissa, 16'h0000} >> l1_shift;
    assign mantissa_top     = l1_mantissa >> (3'd7 - {1'b0, l1_mantissa_bits});

    // Exponent and mantissa side by side
    assign normal_value = ({3'b0, l1_exponent} << l1_mantissa_bits) | {5'b0, mantissa_top};
    assign truncated    = l1_normal ? normal_value[7:0] : aligned[23:16];
    assign overflow     = l1_normal & (normal_value >= {4'b0, largest_code(l1_format)});

    mxq_lfsr #(
        .INDEX (INDEX)
    ) u_lfsr (
        .clk    (clk),
        .rst_n  (rst_n),
        .load   (l1_load),
        .step   (l1_valid & l1_stochastic),
        .seed   (seed),
        .random (random)
    );

    logic        l2_valid;
    logic        l2_sign;
    logic        l2_zero;
    logic        l2_overflow;
    logic [7:0]  l2_truncated;
    logic [15:0] l2_fraction;
    logic [15:0] l2_random;
    logic [2:0]  l2_format;
    logic        l2_stochastic;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_valid <= 1'b0;
        end else begin
            l2_valid <= l1_valid;
        end
    end

    always_ff @(posedge clk) begin
        l2_sign       <= l1_sign;
        l2_zero       <= l1_zero;
        l2_overflow   <= overflow;
        l2_truncated  <= truncated;
        l2_fraction   <= aligned[15:0];
        l2_random     <= random;
        l2_format     <= l1_format;
        l2_stochastic <= l1_stochastic;
    end

    // ------------------------------------------------------------------------
    // L3: round, saturate, encode
    // ------------------------------------------------------------------------

    logic        random_carry;
    logic        nearest_up;
    logic        round_up;
    logic [7:0]  rounded;
    logic [7:0]  magnitude;

    // Carry of fraction plus random
    assign random_carry = (l2_fraction > ~l2_random);
    assign nearest_up   = l2_fraction[15] & ((|l2_fraction[14:0]) | l2_truncated[0]);
    assign round_up     = l2_stochastic ? random_carry : nearest_up;
    assign rounded      = l2_truncated + {7'b0, round_up};

    // Saturation is decided before rounding, because a value below the largest code rounds up to it at most.
    always_comb begin
        if (l2_zero) begin
            magnitude = 8'h00;
        end else if (l2_overflow) begin
            magnitude = largest_code(l2_format);
        end else begin
            magnitude = rounded;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= l2_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_code <= magnitude | (l2_sign ? sign_mask(l2_format) : 8'h00);
    end

endmodule
