// ============================================================================
// replay_rate.sv : input rate with a seeded configuration per tile
// ============================================================================

// Seen to fail on a bad input: +rate_limit=96 sets the limit above the
// measured 95.85% and ends in "RATE FAIL" and "BENCH FAIL" (exit 1). A copy
// of this file that flips seed bit 0 of slice 2 on the driven beat ahead of
// tile 5, while the model takes the unflipped word, fails the model check at
// the first field of that slice in tile 5 (slot 2, both links).

`timescale 1ns/1ps

module replay_rate_tb;

  import mxq_tb_model::*;

  localparam int  IN_CREDITS  = 8;
  localparam int  OUT_CREDITS = 16;
  localparam int  TILES       = 14;
  localparam int  FIRST_TILE  = 2;
  localparam int  LAST_TILE   = 13;
  localparam int  ERROR_LIMIT = 20;
  localparam int  CYCLE_LIMIT = 20000;
  localparam int  STUCK_LIMIT = 4000;
  localparam int  PORT_DELAY  = 2;
  localparam real RATE_LIMIT  = 93.75;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk   = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en;
  logic [35:0]   scan_in;
  wire  [35:0]   scan_out;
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

  rona_mxq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    bit           config_beat;
    logic [31:0]  tile;
    logic [511:0] words;
  } item_t;

  typedef struct packed {
    logic [7:0]   mask;
    logic [511:0] data;
    logic [63:0]  scale;
    logic [31:0]  tile;
    logic [31:0]  slot;
  } beat_t;

  real          period_ns;
  real          rate_limit;
  int           cycle;
  int           errors;
  int           reset_edges;
  bit           link_up;
  int           last_progress;

  mxq_stimulus  stimulus;
  mxq_reference model;

  // tile buffer
  item_t        items [$];
  item_t        send_item;
  bit           send_busy;
  int           send_beat;
  int           send_credits;
  int           start_cycle [$];
  int           config_cycle [$];
  int           tiles_sent;

  // write ports (0 row, 1 column)
  beat_t        expected [2][$];
  bit           port_up [2];
  int           port_held [2];
  int           port_initial [2];
  int           port_due [2][$];
  int           port_beats [2];
  int           beats_due [2];

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $error("replay_rate cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // One clock cycle of the neighbours
  // ==========================================================================

  // As in the self-checking bench, outputs of the rising edge are read and
  // inputs for the next one are driven at the falling edge.
  event cycle_done;

  always @(negedge clk) begin
    logic credit;
    cycle++;
    if (rst_n == 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    link_up = reset_edges == 0 && in_link_up === 1'b1;
    if (cycle > 3 && $isunknown({in_link_up, in_credit, out_row_valid, out_col_valid}))
      fail($sformatf("unknown control output: link-up %b in_credit %b row valid %b column valid %b",
                     in_link_up, in_credit, out_row_valid, out_col_valid));

    port_step(0, out_row_valid, out_row_mask, out_row_data, out_row_scale, credit);
    out_row_credit = credit;
    port_step(1, out_col_valid, out_col_mask, out_col_data, out_col_scale, credit);
    out_col_credit = credit;
    sender_step();

    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (work_pending() && cycle - last_progress > STUCK_LIMIT) begin
      fail($sformatf("watchdog: no progress, %0d items queued, %0d row and %0d column beats due",
                     items.size(), expected[0].size(), expected[1].size()));
      finish_run();
    end
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  function automatic bit work_pending();
    return items.size() != 0 || send_busy || expected[0].size() != 0 || expected[1].size() != 0;
  endfunction

  // ==========================================================================
  // Write port model
  // ==========================================================================

  // The workload's write port: no stalls, each credit back two cycles after
  // its beat
  task automatic port_step(input int           axis,
                           input logic         valid,
                           input logic [7:0]   mask,
                           input logic [511:0] data,
                           input logic [63:0]  scale,
                           output logic        credit);
    credit = 1'b0;
    if (!link_up) begin
      port_up[axis]      = 1'b0;
      port_held[axis]    = 0;
      port_initial[axis] = 0;
      port_due[axis].delete();
      return;
    end
    if (!port_up[axis]) begin
      port_up[axis]      = 1'b1;
      port_initial[axis] = OUT_CREDITS;
    end

    if (valid === 1'b1) begin
      last_progress = cycle;
      port_beats[axis]++;
      if (port_held[axis] == 0)
        fail($sformatf("%s beat without a credit", axis ? "column" : "row"));
      else
        port_held[axis]--;
      check_beat(axis, mask, data, scale);
      port_due[axis].push_back(cycle + PORT_DELAY);
    end

    if (port_initial[axis] > 0) begin
      credit = 1'b1;
      port_initial[axis]--;
    end else if (port_due[axis].size() != 0 && port_due[axis][0] <= cycle) begin
      credit = 1'b1;
      void'(port_due[axis].pop_front());
    end
    if (credit)
      port_held[axis]++;
  endtask

  task automatic check_beat(input int           axis,
                            input logic [7:0]   mask,
                            input logic [511:0] data,
                            input logic [63:0]  scale);
    beat_t want;
    string name;
    name = axis ? "column" : "row";
    if (expected[axis].size() == 0) begin
      fail($sformatf("%s beat with no field due: mask %02h", name, mask));
      return;
    end
    want = expected[axis].pop_front();
    if (mask !== want.mask) begin
      fail($sformatf("%s tile %0d slot %0d: mask %02h, expected %02h", name, want.tile, want.slot,
                     mask, want.mask));
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!want.mask[s])
        continue;
      if (data[64 * s +: 64] !== want.data[64 * s +: 64])
        fail($sformatf("%s tile %0d slot %0d slice %0d: field %016h, expected %016h", name,
                       want.tile, want.slot, s, data[64 * s +: 64], want.data[64 * s +: 64]));
      if (scale[8 * s +: 8] !== want.scale[8 * s +: 8])
        fail($sformatf("%s tile %0d slot %0d slice %0d: scale %02h, expected %02h", name,
                       want.tile, want.slot, s, scale[8 * s +: 8], want.scale[8 * s +: 8]));
    end
  endtask

  task automatic expect_tile(input int tile);
    beat_t beat;
    for (int axis = 0; axis < 2; axis++)
      for (int slot = 1; slot <= LAST_SLOT; slot++) begin
        if (model.slot_mask[axis][slot] == 8'h00)
          continue;
        beat                               = '0;
        {beat.mask, beat.data, beat.scale} = model.slot_beat(axis, slot);
        beat.tile                          = 32'(tile);
        beat.slot                          = 32'(slot);
        expected[axis].push_back(beat);
        beats_due[axis]++;
      end
  endtask

  // ==========================================================================
  // Tile buffer model
  // ==========================================================================

  // Sends whenever it holds a credit, as in the workload. The noise on
  // in_type and in_data between beats is drawn in the same order as there.
  task automatic sender_step();
    logic [1023:0] data;

    in_valid = 1'b0;
    in_type  = 1'(stimulus.word());
    in_data  = stimulus.data();

    if (!link_up) begin
      send_credits = 0;
      return;
    end

    if (!send_busy && items.size() != 0) begin
      send_item = items.pop_front();
      send_beat = 0;
      send_busy = 1'b1;
    end

    if (send_busy && send_credits > 0) begin
      send_credits--;
      last_progress = cycle;
      in_valid      = 1'b1;
      if (send_item.config_beat) begin
        data    = stimulus.config_data(send_item.words);
        in_type = 1'b1;
        in_data = data;
        model.config_beat(data);
        config_cycle.push_back(cycle);
        send_busy = 1'b0;
      end else begin
        data    = stimulus.tile_beat(int'(send_item.tile), send_beat);
        in_type = 1'b0;
        in_data = data;
        model.data_beat(send_beat, data);
        if (send_beat == 0)
          start_cycle.push_back(cycle);
        if (send_beat == TILE_BEATS - 1) begin
          expect_tile(int'(send_item.tile));
          tiles_sent++;
          send_busy = 1'b0;
        end
        send_beat++;
      end
    end

    // a credit seen now may be spent from the next cycle on
    if (in_credit === 1'b1) begin
      send_credits++;
      if (send_credits > IN_CREDITS)
        fail($sformatf("tile buffer holds %0d input credits", send_credits));
    end
  endtask

  // ==========================================================================
  // Tile stream
  // ==========================================================================

  // The workload's tiles and configurations, drawn in its order, so the tile
  // data match it bit for bit. Every tile then gets a configuration beat of
  // its own, with stochastic rounding in every slice and fresh seeds.
  task automatic queue_stream();
    logic [511:0] workload_words [2];
    logic [511:0] words;
    logic [31:0]  seed;
    logic [31:0]  used [$];
    item_t        item;

    workload_words[0] = stimulus.mixed_config(0, 8'h5A);
    for (int t = 0; t < TILES; t++) begin
      if (t == 7)
        workload_words[1] = stimulus.mixed_config(3, 8'hA5);
      stimulus.fill_mixed(t);
    end

    for (int t = 0; t < TILES; t++) begin
      words = workload_words[t >= 7];
      for (int s = 0; s < SLICES; s++) begin
        do
          seed = stimulus.word();
        while (seed inside {used});
        used.push_back(seed);
        words[64 * s + 3]       = 1'b1;
        words[64 * s + 32 +: 32] = seed;
      end
      item             = '0;
      item.config_beat = 1'b1;
      item.words       = words;
      items.push_back(item);
      item             = '0;
      item.tile        = 32'(t);
      items.push_back(item);
    end
  endtask

  // ==========================================================================
  // Rate
  // ==========================================================================

  // The workload's window: from the first beat of tile 2 to the first beat
  // of tile 13, which holds the data beats of tiles 2 to 12 and the
  // configuration beats ahead of tiles 3 to 13.
  task automatic report_rate();
    int  first;
    int  last;
    int  window;
    int  data_beats;
    int  config_beats;
    int  pairs;
    real rate;
    real rate_all;
    if (start_cycle.size() != TILES) begin
      fail($sformatf("%0d tiles started, expected %0d", start_cycle.size(), TILES));
      return;
    end
    first        = start_cycle[FIRST_TILE];
    last         = start_cycle[LAST_TILE];
    window       = last - first;
    data_beats   = (LAST_TILE - FIRST_TILE) * TILE_BEATS;
    config_beats = 0;
    foreach (config_cycle[i])
      if (config_cycle[i] >= first && config_cycle[i] < last)
        config_beats++;
    if (config_beats != LAST_TILE - FIRST_TILE)
      fail($sformatf("%0d configuration beats in the window, expected %0d", config_beats,
                     LAST_TILE - FIRST_TILE));
    rate     = 100.0 * real'(data_beats) / real'(window);
    rate_all = 100.0 * real'(data_beats + config_beats) / real'(window);
    $display("input rate over tiles %0d to %0d: %0d data and %0d configuration beats in %0d cycles",
             FIRST_TILE, LAST_TILE - 1, data_beats, config_beats, window);
    $display("FIGURE input_rate_pct %0.2f", rate);
    $display("FIGURE input_rate_with_config_pct %0.2f", rate_all);
    $display("FIGURE cycles_per_tile %0.2f", real'(window) / real'(LAST_TILE - FIRST_TILE));

    // Tile intervals alternate between a short and a long one, so the odd
    // window above leans to one of them. Whole pairs give the steady figure.
    pairs = (LAST_TILE - FIRST_TILE) / 2;
    $display("FIGURE cycles_per_tile_pairs %0.2f",
             real'(start_cycle[FIRST_TILE + 2 * pairs] - first) / real'(2 * pairs));
    if (rate >= rate_limit) begin
      $display("RATE PASS: %0.2f%% against a limit of %0.2f%%", rate, rate_limit);
    end else begin
      $display("RATE FAIL: %0.2f%% against a limit of %0.2f%%", rate, rate_limit);
      fail("input rate below the limit");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int    seed;
    string stream;
    cycle         = 0;
    errors        = 0;
    reset_edges   = 0;
    link_up       = 1'b0;
    last_progress = 0;
    send_busy     = 1'b0;
    send_beat     = 0;
    send_credits  = 0;
    tiles_sent    = 0;
    for (int axis = 0; axis < 2; axis++) begin
      port_up[axis]      = 1'b0;
      port_held[axis]    = 0;
      port_initial[axis] = 0;
      port_beats[axis]   = 0;
      beats_due[axis]    = 0;
    end
    model = new();

    scan_en        = 1'b0;
    scan_in        = '0;
    in_valid       = 1'b0;
    in_type        = 1'b0;
    in_data        = '0;
    out_row_credit = 1'b0;
    out_col_credit = 1'b0;

    if (!$value$plusargs("rate_limit=%f", rate_limit))
      rate_limit = RATE_LIMIT;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // generator set up as for the workload run
    stream   = "workload";
    stimulus = new(32'h2545_F491 ^ 32'(seed * 7919));
    foreach (stream[i])
      stimulus.state = stimulus.word() ^ 32'(stream[i]);

    // reset, with the design's assertions off until it has reached every
    // register
    $assertoff;
    repeat (8)
      tick();
    rst_n = 1'b1;
    while (!link_up)
      tick();
    $asserton;

    queue_stream();
    while (work_pending())
      tick();
    repeat (80)
      tick();

    // drained
    if (send_credits != IN_CREDITS)
      fail($sformatf("tile buffer holds %0d input credits after the drain, expected %0d",
                     send_credits, IN_CREDITS));
    for (int axis = 0; axis < 2; axis++) begin
      if (port_held[axis] != OUT_CREDITS)
        fail($sformatf("%s link: block holds %0d credits after the drain, expected %0d",
                       axis ? "column" : "row", port_held[axis], OUT_CREDITS));
      if (port_beats[axis] != beats_due[axis])
        fail($sformatf("%s link: %0d beats, expected %0d", axis ? "column" : "row",
                       port_beats[axis], beats_due[axis]));
    end
    if (tiles_sent != TILES)
      fail($sformatf("%0d tiles sent, expected %0d", tiles_sent, TILES));

    $display("replay_rate: %0d tiles and %0d configuration beats sent, %0d row and %0d column beats checked",
             tiles_sent, config_cycle.size(), port_beats[0], port_beats[1]);
    $display("replay_rate: %0d blocks of the model raised by scale rule 1", model.raised_blocks);
    report_rate();
    finish_run();
  end

endmodule
