// ============================================================================
// mxq_packer.sv : pack lane codes into 64-bit block fields
// ============================================================================

module mxq_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [2:0]  in_format,
    input  logic [2:0]  in_step,
    input  logic [31:0] in_even,
    input  logic [31:0] in_odd,
    input  logic [7:0]  in_scale_even,
    input  logic [7:0]  in_scale_odd,
    output logic        out_valid,
    output logic [63:0] out_field,
    output logic [7:0]  out_scale
);

    // ------------------------------------------------------------------------
    // Step geometry
    // ------------------------------------------------------------------------

    // Codes packed at format width
    function automatic logic [31:0] compact(input logic [2:0] format, input logic [31:0] codes);
        case (format)
            3'd2, 3'd3: return {8'h00, codes[29:24], codes[21:16], codes[13:8], codes[5:0]};
            3'd4:       return {16'h0000, codes[27:24], codes[19:16], codes[11:8], codes[3:0]};
            default:    return codes;
        endcase
    endfunction

    // Step offset in its field, bytes
    function automatic logic [2:0] offset(input logic [2:0] format, input logic [2:0] step);
        case (format)
            3'd2, 3'd3: return 3'(3 * step);
            3'd4:       return {step[1:0], 1'b0};
            default:    return {step[0], 2'b00};
        endcase
    endfunction

    // Step that ends a field
    function automatic logic completes(input logic [2:0] format, input logic [2:0] step);
        case (format)
            3'd2, 3'd3: return (step == 3'd2) | (step == 3'd5) | (step == 3'd7);
            3'd4:       return (step[1:0] == 2'd3);
            default:    return step[0];
        endcase
    endfunction

    logic [5:0] position;
    logic       complete;
    logic       block_start;

    assign position    = {offset(in_format, in_step), 3'b000};
    assign complete    = completes(in_format, in_step);
    assign block_start = (in_step == 3'd0);

    // ------------------------------------------------------------------------
    // P1: even and odd sub-packers
    // ------------------------------------------------------------------------

    logic [55:0] even_partial;
    logic [55:0] odd_partial;
    logic [95:0] even_merged;
    logic [95:0] odd_merged;

    assign even_merged = ({64'h0, compact(in_format, in_even)} << position)
                       | {40'h0, block_start ? 56'h0 : even_partial};
    assign odd_merged  = ({64'h0, compact(in_format, in_odd)} << position)
                       | {40'h0, block_start ? 56'h0 : odd_partial};

    // A six-bit step can cross a field end. Its upper bits then open the next field.
    always_ff @(posedge clk) begin
        even_partial <= complete ? {24'h0, even_merged[95:64]} : even_merged[55:0];
        odd_partial  <= complete ? {24'h0, odd_merged[95:64]} : odd_merged[55:0];
    end

    logic        field_full;
    logic        odd_due;
    logic [63:0] even_field;
    logic [7:0]  even_scale;
    logic [63:0] odd_field;
    logic [7:0]  odd_scale;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            field_full <= 1'b0;
            odd_due    <= 1'b0;
        end else begin
            field_full <= in_valid & complete;
            odd_due    <= field_full;
        end
    end

    always_ff @(posedge clk) begin
        even_field <= even_merged[63:0];
        even_scale <= in_scale_even;
    end

    // The register holds an odd field until it is due, which works because odd fields never complete on two steps in a row.
    always_ff @(posedge clk) begin
        if (in_valid & complete) begin
            odd_field <= odd_merged[63:0];
            odd_scale <= in_scale_odd;
        end
    end

    // ------------------------------------------------------------------------
    // P2: output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= field_full | odd_due;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(field_full && odd_due))
                else $error("even and odd fields in the same advance");
        end
    end

    always_ff @(posedge clk) begin
        out_field <= field_full ? even_field : odd_field;
        out_scale <= field_full ? even_scale : odd_scale;
    end

endmodule
