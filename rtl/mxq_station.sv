// ============================================================================
// mxq_station.sv : one register stage beside a slice row
// ============================================================================

module mxq_station #(
    parameter int unsigned DATA_W = 256,
    parameter int unsigned CTRL_W = 4
) (
    input  logic              clk,
    input  logic              rst_n_in,
    input  logic [DATA_W-1:0] data_in,
    input  logic [CTRL_W-1:0] ctrl_in,
    output logic              rst_n_out,
    output logic [DATA_W-1:0] data_q,
    output logic [CTRL_W-1:0] ctrl_q
);

    logic rst_n_q;

    // Reset
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n_in;
    end

    assign rst_n_out = rst_n_q;

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            ctrl_q <= '0;
        end else begin
            ctrl_q <= ctrl_in;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        data_q <= data_in;
    end

endmodule
