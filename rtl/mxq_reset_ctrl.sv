// ============================================================================
// mxq_reset_ctrl.sv : top reset register and link-up levels
// ============================================================================

module mxq_reset_ctrl (
    input  logic clk,
    input  logic rst_n,
    output logic rst_n_q,
    output logic in_link_up_q,
    output logic out_row_link_up_q,
    output logic out_col_link_up_q
);

    logic station_rst_n_q;

    // Top reset
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // Copy of the slice reset path
    // These registers repeat the down station and slice reset registers, so the
    // links rise in the first cycle in which every slice is out of reset.
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            station_rst_n_q <= 1'b0;
        end else begin
            station_rst_n_q <= 1'b1;
        end
    end

    // Link-up levels
    // They take the reset from the pin, so the links fall at the first edge
    // that samples rst_n low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_link_up_q      <= 1'b0;
            out_row_link_up_q <= 1'b0;
            out_col_link_up_q <= 1'b0;
        end else begin
            in_link_up_q      <= station_rst_n_q;
            out_row_link_up_q <= station_rst_n_q;
            out_col_link_up_q <= station_rst_n_q;
        end
    end

endmodule
