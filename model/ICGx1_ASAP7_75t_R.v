// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural model of the integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  ENA,
    input  SE,
    input  CLK,
    output GCLK
);

    reg enable_latched;

    // Latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched <= ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
