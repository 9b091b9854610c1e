// ============================================================================
// mxq_in_port.sv : input register, credit return and slot count
// ============================================================================

module mxq_in_port (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          link_up,
    input  logic          in_valid,
    input  logic          in_type,
    input  logic [1023:0] in_data,
    input  logic          rd_free,
    output logic          in_valid_q,
    output logic          in_type_q,
    output logic [1023:0] in_data_q,
    output logic          in_credit_q
);

    localparam int unsigned CREDITS = 8;
    localparam int unsigned SLOTS   = 256;
    localparam int unsigned TILE    = 128;

    logic [3:0] sender_credits_q;
    logic [8:0] unreserved_slots_q;
    logic       grant;
    logic       config_arrived;

    // Input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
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

    // Credit decision
    assign grant          = link_up && (sender_credits_q < 4'(CREDITS)) && (unreserved_slots_q != 9'd0);
    assign config_arrived = in_valid_q && in_type_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_credit_q <= 1'b0;
        end else begin
            in_credit_q <= grant;
        end
    end

    // Credits held by the sender
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sender_credits_q <= 4'd0;
        end else begin
            sender_credits_q <= sender_credits_q + 4'(grant) - 4'(in_valid_q);
        end
    end

    // Unreserved tile buffer slots
    // A configuration beat returns the slot reserved with its credit, because
    // it is not written into a tile buffer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unreserved_slots_q <= 9'(SLOTS);
        end else begin
            unreserved_slots_q <= unreserved_slots_q + (rd_free ? 9'(TILE) : 9'd0) + 9'(config_arrived) - 9'(grant);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (unreserved_slots_q <= 9'(SLOTS))
                else $error("unreserved slot count %0d above %0d", unreserved_slots_q, SLOTS);
        end
    end

endmodule
