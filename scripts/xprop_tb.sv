// ============================================================================
// xprop_tb.sv : control outputs known after reset, four-state
// ============================================================================

// Seen to fail on a bad input: with +reset_cycles=1 in_credit, both output
// valids and both masks are still unknown after the release, and the run
// ends with "XPROP FAIL: ... 709 unknown control samples" and exit 1.

`timescale 1ns/1ps

module xprop_tb;

    localparam int unsigned TILE_BEATS = 128;
    localparam int unsigned TILES      = 2;
    localparam int unsigned SLICES     = 8;

    logic          clk = 1'b0;
    logic          rst_n;
    logic          scan_en;
    logic [35:0]   scan_in;
    logic [35:0]   scan_out;
    logic          in_valid;
    logic          in_type;
    logic [1023:0] in_data;
    logic          in_credit;
    logic          in_link_up;
    logic          out_row_valid;
    logic [511:0]  out_row_data;
    logic [63:0]   out_row_scale;
    logic [7:0]    out_row_mask;
    logic          out_row_credit;
    logic          out_row_link_up;
    logic          out_col_valid;
    logic [511:0]  out_col_data;
    logic [63:0]   out_col_scale;
    logic [7:0]    out_col_mask;
    logic          out_col_credit;
    logic          out_col_link_up;

    rona_mxq dut (.*);

    always #0.4705 clk = ~clk;

    // ========================================================================
    // Reset from an unknown start
    // ========================================================================

    // Every input but the clock, scan_en and scan_in is unknown while rst_n is
    // low, because the block must ignore them in reset.
    int unsigned reset_cycles;
    int unsigned run_cycles;
    bit          released = 1'b0;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 4;
        if (!$value$plusargs("run_cycles=%d", run_cycles))
            run_cycles = 700;
        scan_en        = 1'b0;
        scan_in        = '0;
        rst_n          = 1'b0;
        in_valid       = 1'bx;
        in_type        = 1'bx;
        in_data        = 'x;
        out_row_credit = 1'bx;
        out_col_credit = 1'bx;
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n          = 1'b1;
        in_valid       = 1'b0;
        in_type        = 1'b0;
        out_row_credit = 1'b0;
        out_col_credit = 1'b0;
        released       = 1'b1;
    end

    // ========================================================================
    // Input sender
    // ========================================================================

    // One configuration beat (E4M3, stochastic rounding, both axes), then two
    // tiles of data beats, sent as credits allow. Idle data stays unknown.
    int unsigned credits = 0;
    int unsigned beats_sent = 0;

    always @(posedge clk) begin
        if (released && in_credit === 1'b1)
            credits <= credits + 1;
    end

    always @(negedge clk) begin
        if (released) begin
            in_valid = 1'b0;
            in_type  = 1'b0;
            in_data  = 'x;
            if (credits > 0 && beats_sent < TILES * TILE_BEATS + 1) begin
                in_valid = 1'b1;
                if (beats_sent == 0) begin
                    in_type = 1'b1;
                    in_data = '0;
                    for (int slice = 0; slice < SLICES; slice++)
                        in_data[128 * slice +: 64] = {32'h1234_5678 + slice, 32'h0000_0038};
                end else begin
                    for (int word = 0; word < 32; word++)
                        in_data[32 * word +: 32] = $urandom;
                end
                beats_sent++;
                credits--;
            end
        end
    end

    // ========================================================================
    // Output receiver
    // ========================================================================

    // Sixteen credits on each link after its link-up rises, then one back for
    // every beat taken.
    int unsigned row_owed = 0;
    int unsigned col_owed = 0;
    int unsigned row_beats = 0;
    int unsigned col_beats = 0;
    bit          row_up_seen = 1'b0;
    bit          col_up_seen = 1'b0;

    always @(negedge clk) begin
        if (released) begin
            if (out_row_link_up === 1'b1 && !row_up_seen) begin
                row_up_seen = 1'b1;
                row_owed += 16;
            end
            if (out_col_link_up === 1'b1 && !col_up_seen) begin
                col_up_seen = 1'b1;
                col_owed += 16;
            end
            if (out_row_valid === 1'b1) begin
                row_beats++;
                row_owed++;
            end
            if (out_col_valid === 1'b1) begin
                col_beats++;
                col_owed++;
            end
            out_row_credit = row_owed > 0;
            out_col_credit = col_owed > 0;
            if (row_owed > 0)
                row_owed--;
            if (col_owed > 0)
                col_owed--;
        end
    end

    // ========================================================================
    // Control outputs
    // ========================================================================

    int unsigned unknown = 0;
    int unsigned cycle = 0;

    task automatic look(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 10)
                $display("cycle %0d after release: %s is %b", cycle, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (released) begin
            look("in_credit", 8'(in_credit));
            look("in_link_up", 8'(in_link_up));
            look("out_row_link_up", 8'(out_row_link_up));
            look("out_col_link_up", 8'(out_col_link_up));
            look("out_row_valid", 8'(out_row_valid));
            look("out_col_valid", 8'(out_col_valid));
            look("out_row_mask", out_row_mask);
            look("out_col_mask", out_col_mask);
            cycle++;
            if (cycle == run_cycles)
                finish_run();
        end
    end

    task automatic finish_run();
        string verdict;
        verdict = (unknown == 0 && row_beats > 0 && col_beats > 0) ? "PASS" : "FAIL";
        $display("XPROP %s: %0d cycles after a %0d-cycle reset, %0d unknown control samples, %0d input beats, %0d row and %0d column beats",
                 verdict, run_cycles, reset_cycles, unknown, beats_sent, row_beats, col_beats);
        assert (verdict == "PASS")
            else $error("control outputs unknown after reset, or no traffic");
        $finish;
    endtask

endmodule
