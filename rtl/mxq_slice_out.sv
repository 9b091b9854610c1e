// ============================================================================
// mxq_slice_out.sv : slice output registers
// ============================================================================

module mxq_slice_out (
    input  logic        clk,
    input  logic        read_clk,
    input  logic        rst_n,
    input  logic        adv,
    input  logic        release_valid,
    input  logic        row_packer_valid,
    input  logic [63:0] row_packer_field,
    input  logic [7:0]  row_packer_scale,
    input  logic        col_packer_valid,
    input  logic [63:0] col_packer_field,
    input  logic [7:0]  col_packer_scale,
    output logic        rd_free,
    output logic        row_valid,
    output logic [63:0] row_field,
    output logic [7:0]  row_scale,
    output logic        col_valid,
    output logic [63:0] col_field,
    output logic [7:0]  col_scale
);

    logic        rd_free_q;
    logic        row_valid_q;
    logic        col_valid_q;
    logic [63:0] row_field_q;
    logic [7:0]  row_scale_q;
    logic [63:0] col_field_q;
    logic [7:0]  col_scale_q;

    // Ungated flags, so a held field or release is never seen twice downstream.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_free_q   <= 1'b0;
            row_valid_q <= 1'b0;
            col_valid_q <= 1'b0;
        end else begin
            rd_free_q   <= release_valid;
            row_valid_q <= adv & row_packer_valid;
            col_valid_q <= adv & col_packer_valid;
        end
    end

    // Fields and scales
    always_ff @(posedge read_clk) begin
        row_field_q <= row_packer_field;
        row_scale_q <= row_packer_scale;
        col_field_q <= col_packer_field;
        col_scale_q <= col_packer_scale;
    end

    assign rd_free   = rd_free_q;
    assign row_valid = row_valid_q;
    assign row_field = row_field_q;
    assign row_scale = row_scale_q;
    assign col_valid = col_valid_q;
    assign col_field = col_field_q;
    assign col_scale = col_scale_q;

endmodule
