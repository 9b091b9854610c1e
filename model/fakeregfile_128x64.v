// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
    input             rclk,
    input             wclk,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             ren_in,
    input             wen_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // Read port
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

endmodule
