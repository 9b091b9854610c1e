// ============================================================================
// mxq_flow_ctrl.sv : read advance, output credits and buffer release
// ============================================================================

module mxq_flow_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       row_credit,
    input  logic       row_empty,
    input  logic       col_credit,
    input  logic       col_empty,
    input  logic [7:0] slice_rd_free,
    output logic       rd_adv_q,
    output logic       slot_due,
    output logic       rd_free_q
);

    localparam int unsigned CREDITS = 16;

    logic [4:0] row_credits_q;
    logic [4:0] col_credits_q;
    logic [3:0] slot_delay_q;
    logic       advance;

    // Advance
    assign advance = (row_credits_q != 5'd0) && (col_credits_q != 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_adv_q <= 1'b0;
        end else begin
            rd_adv_q <= advance;
        end
    end

    // Output credit counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_credits_q <= 5'd0;
            col_credits_q <= 5'd0;
        end else begin
            row_credits_q <= row_credits_q + 5'(row_credit) + 5'(row_empty) - 5'(advance);
            col_credits_q <= col_credits_q + 5'(col_credit) + 5'(col_empty) - 5'(advance);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (row_credits_q <= 5'(CREDITS))
                else $error("row output credits %0d above %0d", row_credits_q, CREDITS);
            assert (col_credits_q <= 5'(CREDITS))
                else $error("column output credits %0d above %0d", col_credits_q, CREDITS);
        end
    end

    // Slot tracking
    // An advance reaches the up stations' outputs four cycles after rd_adv_q,
    // through the down station, the slice adv_q, the slice output register and
    // the up station.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_delay_q <= 4'd0;
        end else begin
            slot_delay_q <= {slot_delay_q[2:0], rd_adv_q};
        end
    end

    assign slot_due = slot_delay_q[3];

    // Buffer release
    // Every slice releases its buffer at the same advance.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_free_q <= 1'b0;
        end else begin
            rd_free_q <= &slice_rd_free;
        end
    end

endmodule
