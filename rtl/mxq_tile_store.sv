// ============================================================================
// mxq_tile_store.sv : four SRAM banks holding two tiles
// ============================================================================

module mxq_tile_store (
    input  logic              clk,
    input  logic              scan_en,
    input  logic [3:0]        wr_enable,
    input  logic [6:0]        wr_addr_even,
    input  logic [6:0]        wr_addr_odd,
    input  logic [63:0]       wr_word_even,
    input  logic [63:0]       wr_word_odd,
    input  logic [3:0]        rd_enable,
    input  logic [6:0]        rd_addr_even,
    input  logic [6:0]        rd_addr_odd,
    output logic [3:0][63:0]  rd_data
);

    // Banks 0 and 2 hold words of even R+C, banks 1 and 3 of odd R+C.
    mxq_sram u_bank0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rd_enable (rd_enable[0]),
        .rd_addr   (rd_addr_even),
        .rd_data   (rd_data[0]),
        .wr_enable (wr_enable[0]),
        .wr_addr   (wr_addr_even),
        .wr_data   (wr_word_even)
    );

    mxq_sram u_bank1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rd_enable (rd_enable[1]),
        .rd_addr   (rd_addr_odd),
        .rd_data   (rd_data[1]),
        .wr_enable (wr_enable[1]),
        .wr_addr   (wr_addr_odd),
        .wr_data   (wr_word_odd)
    );

    mxq_sram u_bank2 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rd_enable (rd_enable[2]),
        .rd_addr   (rd_addr_even),
        .rd_data   (rd_data[2]),
        .wr_enable (wr_enable[2]),
        .wr_addr   (wr_addr_even),
        .wr_data   (wr_word_even)
    );

    mxq_sram u_bank3 (
        .clk       (clk),
        .scan_en   (scan_en),
        .rd_enable (rd_enable[3]),
        .rd_addr   (rd_addr_odd),
        .rd_data   (rd_data[3]),
        .wr_enable (wr_enable[3]),
        .wr_addr   (wr_addr_odd),
        .wr_data   (wr_word_odd)
    );

endmodule
