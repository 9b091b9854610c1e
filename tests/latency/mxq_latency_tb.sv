// ============================================================================
// mxq_latency_tb.sv : station latency between top and slice registers
// ============================================================================

`timescale 1ns/1ps

module mxq_latency_tb;

  localparam real PERIOD_NS   = 0.941;
  localparam int  SLICES      = 8;
  localparam int  LIMIT       = 5;
  localparam int  CYCLE_LIMIT = 2000;

  // LATENCY_SKEW_SLICE puts a bench-side register on one slice's observed
  // paths, to show that the check fails on a slice that is one cycle slower.
`ifdef LATENCY_SKEW_SLICE
  localparam int  SKEW_SLICE  = `LATENCY_SKEW_SLICE;
`else
  localparam int  SKEW_SLICE  = -1;
`endif

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk   = 1'b0;
  logic          rst_n = 1'b0;
  logic          in_valid;
  logic          in_type;
  logic [1023:0] in_data;
  wire           in_credit;
  wire           in_link_up;
  wire           out_row_valid;
  wire  [511:0]  out_row_data;
  wire  [63:0]   out_row_scale;
  wire  [7:0]    out_row_mask;
  logic          out_row_credit;
  wire           out_row_link_up;
  wire           out_col_valid;
  wire  [511:0]  out_col_data;
  wire  [63:0]   out_col_scale;
  wire  [7:0]    out_col_mask;
  logic          out_col_credit;
  wire           out_col_link_up;
  wire  [35:0]   scan_out;

  rona_mxq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (36'h0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_type         (in_type),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .in_link_up      (in_link_up),
    .out_row_valid   (out_row_valid),
    .out_row_data    (out_row_data),
    .out_row_scale   (out_row_scale),
    .out_row_mask    (out_row_mask),
    .out_row_credit  (out_row_credit),
    .out_row_link_up (out_row_link_up),
    .out_col_valid   (out_col_valid),
    .out_col_data    (out_col_data),
    .out_col_scale   (out_col_scale),
    .out_col_mask    (out_col_mask),
    .out_col_credit  (out_col_credit),
    .out_col_link_up (out_col_link_up)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Register taps
  // ==========================================================================

  wire                      top_in_valid;
  wire                      top_in_type;
  wire  [1023:0]            top_in_data;
  wire  [1:0]               top_out_valid;
  wire  [7:0]               top_row_mask;
  wire  [511:0]             top_row_data;
  wire  [7:0]               top_col_mask;
  wire  [511:0]             top_col_data;
  wire  [SLICES-1:0]        tap_in_valid;
  wire  [SLICES-1:0][127:0] tap_in_data;
  wire  [SLICES-1:0]        tap_row_valid;
  wire  [SLICES-1:0][63:0]  tap_row_field;
  wire  [SLICES-1:0]        tap_col_valid;
  wire  [SLICES-1:0][63:0]  tap_col_field;

  // The routed netlists keep the register names, but as flat escaped names
  // of single flops. Their taps are written from the netlists at run time.
`ifdef LATENCY_NETLIST
  `include "latency_taps.svh"
`else
  assign top_in_valid     = dut.u_in_port.in_valid_q;
  assign top_in_type      = dut.u_in_port.in_type_q;
  assign top_in_data      = dut.u_in_port.in_data_q;
  assign top_out_valid[0] = dut.u_out_row.valid_q;
  assign top_row_mask     = dut.u_out_row.mask_q;
  assign top_row_data     = dut.u_out_row.data_q;
  assign top_out_valid[1] = dut.u_out_col.valid_q;
  assign top_col_mask     = dut.u_out_col.mask_q;
  assign top_col_data     = dut.u_out_col.data_q;

`define MXQ_SLICE_TAP(n) \
  assign tap_in_valid[n]  = dut.u_slice``n``.u_wr_ctrl.in_valid_q; \
  assign tap_in_data[n]   = dut.u_slice``n``.u_wr_ctrl.in_data_q; \
  assign tap_row_valid[n] = dut.u_slice``n``.u_slice_out.row_valid_q; \
  assign tap_row_field[n] = dut.u_slice``n``.u_slice_out.row_field_q; \
  assign tap_col_valid[n] = dut.u_slice``n``.u_slice_out.col_valid_q; \
  assign tap_col_field[n] = dut.u_slice``n``.u_slice_out.col_field_q;

  `MXQ_SLICE_TAP(0)
  `MXQ_SLICE_TAP(1)
  `MXQ_SLICE_TAP(2)
  `MXQ_SLICE_TAP(3)
  `MXQ_SLICE_TAP(4)
  `MXQ_SLICE_TAP(5)
  `MXQ_SLICE_TAP(6)
  `MXQ_SLICE_TAP(7)

`undef MXQ_SLICE_TAP
`endif

  // Observed copies: the skewed slice sees its input register and the top
  // output register one cycle late, so both of its paths gain a cycle.
  logic [SLICES-1:0]        late_in_valid;
  logic [SLICES-1:0][127:0] late_in_data;
  logic [1:0]               late_out_valid;
  logic [7:0]               late_out_mask [2];
  logic [511:0]             late_out_data [2];

  always @(posedge clk) begin
    late_in_valid    <= tap_in_valid;
    late_in_data     <= tap_in_data;
    late_out_valid   <= top_out_valid;
    late_out_mask[0] <= top_row_mask;
    late_out_data[0] <= top_row_data;
    late_out_mask[1] <= top_col_mask;
    late_out_data[1] <= top_col_data;
  end

  function automatic bit seen_in_valid(input int s);
    return (s == SKEW_SLICE) ? late_in_valid[s] : tap_in_valid[s];
  endfunction

  function automatic logic [127:0] seen_in_data(input int s);
    return (s == SKEW_SLICE) ? late_in_data[s] : tap_in_data[s];
  endfunction

  // Top output register holds field f for slice s
  function automatic bit seen_at_top(input int axis, input int s, input logic [63:0] field);
    logic         valid;
    logic [7:0]   mask;
    logic [511:0] data;
    if (s == SKEW_SLICE) begin
      valid = late_out_valid[axis];
      mask  = late_out_mask[axis];
      data  = late_out_data[axis];
    end else begin
      valid = top_out_valid[axis];
      mask  = (axis == 0) ? top_row_mask : top_col_mask;
      data  = (axis == 0) ? top_row_data : top_col_data;
    end
    return valid === 1'b1 && mask[s] === 1'b1 && data[64 * s +: 64] === field;
  endfunction

  // ==========================================================================
  // Stimulus and measurement
  // ==========================================================================

  int            cycle;
  int            credits;
  int            sent;
  int            row_due [$];
  int            col_due [$];
  int            row_home;
  int            col_home;
  logic [1023:0] marker;
  logic [1023:0] beat_data;
  int            top_in_cycle;
  int            slice_in_cycle  [SLICES];
  int            slice_out_cycle [2][SLICES];
  int            top_out_cycle   [2][SLICES];
  logic [63:0]   first_field     [2][SLICES];
  bit            done;

  function automatic logic [1023:0] random_beat();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit all_measured();
    for (int s = 0; s < SLICES; s++)
      if (slice_in_cycle[s] < 0 || top_out_cycle[0][s] < 0 || top_out_cycle[1][s] < 0)
        return 1'b0;
    return top_in_cycle >= 0;
  endfunction

  // A credit arriving in a cycle is spent from the next one on, and each
  // output credit returns two cycles after its beat.
  always @(negedge clk) begin
    cycle++;
    in_valid       = 1'b0;
    in_type        = 1'b0;
    out_row_credit = 1'b0;
    out_col_credit = 1'b0;

    if (rst_n && in_link_up === 1'b1) begin
      if (credits > 0 && sent < 128) begin
        beat_data = (sent == 0) ? marker : random_beat();
        in_valid  = 1'b1;
        in_data   = beat_data;
        credits--;
        sent++;
      end
      if (in_credit === 1'b1)
        credits++;

      if (out_row_valid === 1'b1)
        row_due.push_back(cycle + 2);
      if (out_col_valid === 1'b1)
        col_due.push_back(cycle + 2);
      if (row_home > 0) begin
        out_row_credit = 1'b1;
        row_home--;
      end else if (row_due.size() != 0 && row_due[0] <= cycle) begin
        out_row_credit = 1'b1;
        void'(row_due.pop_front());
      end
      if (col_home > 0) begin
        out_col_credit = 1'b1;
        col_home--;
      end else if (col_due.size() != 0 && col_due[0] <= cycle) begin
        out_col_credit = 1'b1;
        void'(col_due.pop_front());
      end
    end

    // Measure only once the link is up. A random start, as in a two-state
    // run, can show a valid in a slice output register before its reset.
    if (rst_n && in_link_up === 1'b1) begin
      // input direction
      if (top_in_cycle < 0 && top_in_valid === 1'b1 && top_in_type === 1'b0 && top_in_data === marker)
        top_in_cycle = cycle;
      for (int s = 0; s < SLICES; s++)
        if (slice_in_cycle[s] < 0 && seen_in_valid(s) === 1'b1 && seen_in_data(s) === marker[128 * s +: 128])
          slice_in_cycle[s] = cycle;

      // output direction, first field of each slice and axis
      for (int axis = 0; axis < 2; axis++)
        for (int s = 0; s < SLICES; s++) begin
          if (slice_out_cycle[axis][s] < 0 && ((axis == 0) ? tap_row_valid[s] : tap_col_valid[s]) === 1'b1) begin
            slice_out_cycle[axis][s] = cycle;
            first_field[axis][s]     = (axis == 0) ? tap_row_field[s] : tap_col_field[s];
          end
          if (slice_out_cycle[axis][s] >= 0 && top_out_cycle[axis][s] < 0 &&
              seen_at_top(axis, s, first_field[axis][s]))
            top_out_cycle[axis][s] = cycle;
        end
    end

    if (all_measured())
      done = 1'b1;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int  down;
    int  up;
    int  first_down;
    int  first_up;
    bit  pass;

    cycle          = 0;
    credits        = 0;
    sent           = 0;
    row_home       = 0;
    col_home       = 0;
    done           = 1'b0;
    top_in_cycle   = -1;
    in_valid       = 1'b0;
    in_type        = 1'b0;
    in_data        = '0;
    out_row_credit = 1'b0;
    out_col_credit = 1'b0;
    marker         = random_beat();
    for (int s = 0; s < SLICES; s++) begin
      slice_in_cycle[s]     = -1;
      slice_out_cycle[0][s] = -1;
      slice_out_cycle[1][s] = -1;
      top_out_cycle[0][s]   = -1;
      top_out_cycle[1][s]   = -1;
    end

    // reset, then the write port hands over its credits
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    while (in_link_up !== 1'b1)
      @(negedge clk);
    row_home = 16;
    col_home = 16;

    while (!done && cycle < CYCLE_LIMIT)
      @(negedge clk);

    pass       = done;
    first_down = slice_in_cycle[0] - top_in_cycle;
    first_up   = top_out_cycle[0][0] - slice_out_cycle[0][0];
    for (int s = 0; s < SLICES; s++) begin
      down = slice_in_cycle[s] - top_in_cycle;
      up   = top_out_cycle[0][s] - slice_out_cycle[0][s];
      $display("slice %0d  down  %0d cycles", s, down);
      if (top_out_cycle[1][s] - slice_out_cycle[1][s] == up)
        $display("slice %0d  up    %0d cycles", s, up);
      else
        $display("slice %0d  up    %0d cycles row, %0d cycles column", s, up,
                 top_out_cycle[1][s] - slice_out_cycle[1][s]);
      if (down != first_down || down < 1 || down > LIMIT)
        pass = 1'b0;
      if (up != first_up || up < 1 || up > LIMIT || top_out_cycle[1][s] - slice_out_cycle[1][s] != up)
        pass = 1'b0;
    end
    if (!done)
      $display("not every register was seen within %0d cycles", CYCLE_LIMIT);
    if (pass)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
