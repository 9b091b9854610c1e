// ============================================================================
// mxq_lfsr.sv : lane random source for stochastic rounding
// ============================================================================

module mxq_lfsr #(
    parameter int unsigned INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic        step,
    input  logic [31:0] seed,
    output logic [15:0] random
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [31:0] TAPS  = 32'h8020_0003;
    localparam logic [31:0] SALT  = 32'((64'(INDEX) + 64'd1) * 64'h9E37_79B9);
    localparam logic [31:0] START = 32'h0000_0001;

    // Sixteen Galois shifts
    function automatic logic [31:0] advance16(input logic [31:0] value);
        logic [31:0] next;
        next = value;
        for (int i = 0; i < 16; i++) begin
            next = {1'b0, next[31:1]} ^ (next[0] ? TAPS : 32'h0);
        end
        return next;
    endfunction

    // ------------------------------------------------------------------------
    // Load and draw
    // ------------------------------------------------------------------------

    logic [31:0] state;
    logic [31:0] salted;
    logic [31:0] load_value;
    logic [31:0] current;

    assign salted = seed ^ SALT;

    // A zero load value is replaced by START because zero would lock the register.
    assign load_value = (salted == 32'h0) ? START : salted;

    assign current = load ? load_value : state;
    assign random  = current[15:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= START;
        end else if (step) begin
            state <= advance16(current);
        end else begin
            state <= current;
        end
    end

endmodule
