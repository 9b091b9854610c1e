// ============================================================================
// mxq_out_merge.sv : output register and credit input of one layout
// ============================================================================

module mxq_out_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [7:0]   slice_valid,
    input  logic [511:0] slice_field,
    input  logic [63:0]  slice_scale,
    input  logic         slot_due,
    input  logic         out_credit,
    output logic         valid_q,
    output logic [511:0] data_q,
    output logic [63:0]  scale_q,
    output logic [7:0]   mask_q,
    output logic         credit_q,
    output logic         empty_q
);

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            mask_q  <= 8'd0;
        end else begin
            valid_q <= |slice_valid;
            mask_q  <= slice_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_q  <= slice_field;
        scale_q <= slice_scale;
    end

    // Returned credit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= out_credit;
        end
    end

    // Empty slot
    // A reserved slot with no field in any slice is never sent, so its credit
    // is given back here.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            empty_q <= 1'b0;
        end else begin
            empty_q <= slot_due && !(|slice_valid);
        end
    end

endmodule
