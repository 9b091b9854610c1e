// ============================================================================
// mxq_sram.sv : one tile store bank with its clock gates
// ============================================================================

module mxq_sram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rd_enable,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data,
    input  logic        wr_enable,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data
);

    logic read_clk;
    logic write_clk;

    // Per-bank clock gates
    mxq_clock_gate u_rclk_gate (
        .clk         (clk),
        .enable      (rd_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    mxq_clock_gate u_wclk_gate (
        .clk         (clk),
        .enable      (wr_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Macro
    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .raddr_in  (rd_addr),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (1'b1),
        .wen_in    (1'b1),
        .rdata_out (rd_data)
    );

endmodule
