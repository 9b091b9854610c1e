// ============================================================================
// rona_mxq_tb.sv : self-checking testbench of the Rona-MXQ top
// ============================================================================

`timescale 1ns/1ps

module rona_mxq_tb;

  import mxq_tb_model::*;
`ifdef MXQ_MONITORS
  import mxq_tb_monitors::*;
`endif

  localparam int IN_CREDITS    = 8;
  localparam int OUT_CREDITS   = 16;
  localparam int ERROR_LIMIT   = 20;
  localparam int CYCLE_LIMIT   = 60000;
  localparam int STUCK_LIMIT   = 4000;
  localparam int LINK_LIMIT    = 64;
  localparam int ITEM_TILE     = 0;
  localparam int ITEM_CONFIG   = 1;
  localparam int ITEM_PAUSE    = 2;
  localparam int STALLS_NONE   = 0;
  localparam int STALLS_ROW    = 1;
  localparam int STALLS_COLUMN = 2;
  localparam int STALLS_SHORT  = 3;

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
    logic [1:0]   kind;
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
  string        test_name;
  int           stall_pattern;
  int           cycle;
  int           errors;

  // reset tracking, and the link-up level as each neighbour sees it
  int           reset_edges;
  bit           reset_acted;
  bit           link_seen;
  int           link_wait;
  bit           link_history [3][3];
  int           neighbour_lag;

  // stimulus and model
  mxq_stimulus  stimulus;
  mxq_reference model;
  int           tiles_made;

  // tile buffer (sender)
  item_t        items [$];
  item_t        send_item;
  bit           send_busy;
  int           send_beat;
  int           send_credits;
  int           send_pause;
  bit           send_hold;
  bit           send_down;
  bit           send_resend;
  bit           junk_offer;
  logic [63:0]  want_word [SLICES];
  logic [511:0] inject_words [$];
  int           inject_tile;
  int           inject_beat;
  int           tiles_started;
  int           tiles_sent;
  int           start_cycle [$];
  int           credits_after_link;
  int           last_progress;

  // write ports (0 row, 1 column)
  beat_t        expected [2][$];
  bit           port_up [2];
  int           port_held [2];
  int           port_initial [2];
  int           port_due [2][$];
  bit           port_force_stall [2];
  bit           port_stalled [2];
  int           port_stall_left [2];
  int           port_flow_left [2];
  bit           port_tile_end_stalls;
  int           port_last_tile [2];
  int           port_last_slot [2];
  int           port_beats [2];

  int           tiles_written;
`ifdef MXQ_MONITORS
  // data beats from the pins to the slice input register (top, down
  // station, slice), and the bank writes of the tile being written
  bit           path_known;
  bit           path_reset [3];
  bit           path_beat [3];
  int           path_count;
  int           tile_writes [SLICES][BANKS];
`endif

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever begin
      #(period_ns / 2.0);
`ifdef MXQ_MONITORS
      if (clk == 1'b0)
        clock_rose();
`endif
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
`ifdef MXQ_MONITORS
    take_faults();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $error("%s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

`ifdef MXQ_MONITORS
  // Faults found by the bound monitors, reported without the error limit
  // because finish_run takes them too
  task automatic take_faults();
    while (faults.size() != 0) begin
      errors++;
      $error("%s cycle %0d: %s", test_name, cycle, faults.pop_front());
    end
  endtask
`endif

  // ==========================================================================
  // Test program tasks
  // ==========================================================================

  function automatic int new_tile();
    tiles_made++;
    return tiles_made - 1;
  endfunction

  task automatic push_tile(input int tile);
    item_t item;
    item       = '0;
    item.kind  = 2'(ITEM_TILE);
    item.tile  = 32'(tile);
    items.push_back(item);
  endtask

  task automatic push_config(input logic [511:0] words);
    item_t item;
    item       = '0;
    item.kind  = 2'(ITEM_CONFIG);
    item.words = words;
    items.push_back(item);
  endtask

  task automatic push_pause(input int cycles);
    item_t item;
    item       = '0;
    item.kind  = 2'(ITEM_PAUSE);
    item.tile  = 32'(cycles);
    items.push_back(item);
  endtask

  function automatic bit work_pending();
    return items.size() != 0 || send_busy || send_resend || send_pause != 0 ||
           expected[0].size() != 0 || expected[1].size() != 0;
  endfunction

  // Reset pin low for the given number of clock edges
  task automatic apply_reset(input int length);
    model.reset();
    expected[0].delete();
    expected[1].delete();
    rst_n = 1'b0;
    repeat (length)
      tick();
    rst_n = 1'b1;
    if (junk_offer)
      in_valid = 1'b0;
  endtask

  // A neighbour sees link-up fall up to neighbour_lag cycles late
  function automatic bit link_view(input int link);
    bit up;
    up = 1'b0;
    for (int i = 0; i <= neighbour_lag; i++)
      up = up | link_history[link][i];
    return up;
  endfunction

  task automatic wait_link_up();
    while (!(reset_edges == 0 && in_link_up === 1'b1))
      tick();
  endtask

  task automatic wait_tile_started(input int count);
    while (tiles_started < count)
      tick();
  endtask

  task automatic wait_port_slot(input int axis, input int tile, input int slot);
    while (!(port_last_tile[axis] > tile ||
             (port_last_tile[axis] == tile && port_last_slot[axis] >= slot)))
      tick();
  endtask

  // Wait until every tile is out, then for the credits to come home
  task automatic drain();
    int pattern;
    port_force_stall[0] = 1'b0;
    port_force_stall[1] = 1'b0;
    send_hold           = 1'b0;
    while (work_pending())
      tick();
    pattern              = stall_pattern;
    stall_pattern        = STALLS_NONE;
    port_tile_end_stalls = 1'b0;
    repeat (80)
      tick();
    stall_pattern        = pattern;
    if (send_credits != IN_CREDITS)
      fail($sformatf("tile buffer holds %0d input credits after the drain, expected %0d",
                     send_credits, IN_CREDITS));
    for (int axis = 0; axis < 2; axis++)
      if (port_held[axis] != OUT_CREDITS)
        fail($sformatf("%s link: block holds %0d credits after the drain, expected %0d",
                       axis ? "column" : "row", port_held[axis], OUT_CREDITS));
  endtask

  // ==========================================================================
  // One clock cycle of the neighbours
  // ==========================================================================

  // Everything happens at the falling edge: outputs of the rising edge are
  // read and inputs for the next rising edge are driven. The test program
  // waits for cycle_done, so it always acts after the neighbours.
  event cycle_done;

  always @(negedge clk) begin
    logic credit;
    cycle++;
    reset_checks();
`ifdef MXQ_MONITORS
    write_checks();
    if (cycle == 1)
      monitor_checks();
    take_faults();
    if (errors >= ERROR_LIMIT)
      finish_run();
`endif
    port_step(0, out_row_valid, out_row_mask, out_row_data, out_row_scale, credit);
    out_row_credit = credit | (junk_offer && rst_n == 1'b0);
    port_step(1, out_col_valid, out_col_mask, out_col_data, out_col_scale, credit);
    out_col_credit = credit | (junk_offer && rst_n == 1'b0);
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

  // ==========================================================================
  // Reset and link-up checks
  // ==========================================================================

  task automatic reset_checks();
    bit link_now;
    if (rst_n == 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 2)
      reset_acted = 1'b1;
    for (int link = 0; link < 3; link++) begin
      link_history[link][2] = link_history[link][1];
      link_history[link][1] = link_history[link][0];
    end
    link_history[0][0] = reset_acted && in_link_up === 1'b1;
    link_history[1][0] = reset_acted && out_row_link_up === 1'b1;
    link_history[2][0] = reset_acted && out_col_link_up === 1'b1;
    if (!reset_acted)
      return;

    if ({in_link_up, out_row_link_up, out_col_link_up} !== {3{in_link_up}} || $isunknown(in_link_up))
      fail($sformatf("link-up levels differ or are unknown: in %b row %b column %b",
                     in_link_up, out_row_link_up, out_col_link_up));
    if ($isunknown({in_credit, out_row_valid, out_col_valid}))
      fail($sformatf("unknown control output: in_credit %b out_row_valid %b out_col_valid %b",
                     in_credit, out_row_valid, out_col_valid));
    if (reset_edges >= 1 && in_link_up !== 1'b0)
      fail("link-up high after rst_n was sampled low");
    if (reset_edges >= 2 && {in_credit, out_row_valid, out_col_valid} !== 3'b000)
      fail($sformatf("output active during reset: in_credit %b out_row_valid %b out_col_valid %b",
                     in_credit, out_row_valid, out_col_valid));
    if (reset_edges == 0 && in_link_up !== 1'b1 && {in_credit, out_row_valid, out_col_valid} !== 3'b000)
      fail($sformatf("output active while link-up is low: in_credit %b out_row_valid %b out_col_valid %b",
                     in_credit, out_row_valid, out_col_valid));

    link_now = (in_link_up === 1'b1);
    if (link_seen && !link_now && reset_edges == 0)
      fail("link-up fell without a reset");
    if (reset_edges == 0 && !link_now) begin
      link_wait++;
      if (link_wait == LINK_LIMIT) begin
        fail($sformatf("link-up still low %0d cycles after reset", LINK_LIMIT));
        finish_run();
      end
    end else begin
      link_wait = 0;
    end
    if (link_now && !link_seen)
      credits_after_link = 0;
    link_seen = link_now;
  endtask

`ifdef MXQ_MONITORS
  // ==========================================================================
  // Tile store writes and clock gates
  // ==========================================================================

  // Every register file and every slice's clock gates must carry a monitor,
  // or the checks below would pass on nothing.
  task automatic monitor_checks();
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++)
        if (bank_monitors[s][b] != 1)
          fail($sformatf("slice %0d bank %0d has %0d write monitors, expected 1", s, b,
                         bank_monitors[s][b]));
      if (gate_monitors[s] < SLICE_GATES)
        fail($sformatf("slice %0d has %0d clock gate monitors, expected %0d", s,
                       gate_monitors[s], SLICE_GATES));
    end
  endtask

  // At the falling edge after edge k, the writes of edge k are compared with
  // the data beat that sat in the slice input register before it. The copy
  // of the path then takes the pins as edge k sampled them. It is known once
  // rst_n has been sampled low at three edges in a row, because the slice
  // registers start from any state.
  task automatic write_checks();
    bit beat;
    int want [BANKS];
    int got;

    beat = path_reset[2] && path_beat[2];
    for (int b = 0; b < BANKS; b++)
      want[b] = 0;
    if (beat) begin
      want[beat_bank(path_count, 0)]++;
      want[beat_bank(path_count, 1)]++;
    end

    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++) begin
        got               = bank_writes[s][b];
        bank_writes[s][b] = 0;
        if (!path_known)
          continue;
        if (got > want[b] && !beat)
          fail($sformatf("slice %0d bank %0d written %0d times in a cycle without a data beat",
                         s, b, got));
        else if (got != want[b])
          fail($sformatf("slice %0d bank %0d written %0d times for beat %0d, expected %0d",
                         s, b, got, path_count, want[b]));
        tile_writes[s][b] += got;
      end

    if (path_known && beat && path_count == TILE_BEATS - 1) begin
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          if (tile_writes[s][b] != TILE_BEATS / 2)
            fail($sformatf("slice %0d bank %0d: %0d writes in a complete tile, expected %0d",
                           s, b, tile_writes[s][b], TILE_BEATS / 2));
      tiles_written++;
    end

    // advance the copy by edge k
    if (!path_reset[2] || (beat && path_count == TILE_BEATS - 1)) begin
      path_count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          tile_writes[s][b] = 0;
    end else if (beat) begin
      path_count++;
    end
    path_beat[2]  = path_reset[2] && path_beat[1];
    path_beat[1]  = path_reset[1] && path_beat[0];
    path_beat[0]  = path_reset[0] && in_valid === 1'b1 && in_type === 1'b0;
    path_reset[2] = path_reset[1];
    path_reset[1] = path_reset[0];
    path_reset[0] = (rst_n === 1'b1);
    if (reset_edges >= 3) begin
      path_known   = 1'b1;
      path_beat[2] = 1'b0;
    end
  endtask

`endif

  // ==========================================================================
  // Write port model
  // ==========================================================================

  task automatic port_stall_update(input int axis);
    if (port_force_stall[axis]) begin
      port_stalled[axis] = 1'b1;
    end else if (stall_pattern == STALLS_NONE) begin
      port_stalled[axis] = 1'b0;
    end else if (port_stall_left[axis] > 0) begin
      port_stall_left[axis]--;
      port_stalled[axis] = 1'b1;
    end else if (port_flow_left[axis] > 0) begin
      port_flow_left[axis]--;
      port_stalled[axis] = 1'b0;
    end else begin
      port_stalled[axis] = 1'b0;
      if (stall_pattern == STALLS_SHORT) begin
        port_flow_left[axis]  = stimulus.range(10, 40);
        port_stall_left[axis] = stimulus.range(1, 8);
      end else if ((stall_pattern == STALLS_ROW) == (axis == 0)) begin
        port_flow_left[axis]  = stimulus.range(5, 60);
        port_stall_left[axis] = stimulus.range(5, 50);
      end else begin
        port_flow_left[axis]  = stimulus.range(1, 12);
        port_stall_left[axis] = stimulus.range(1, 10);
      end
    end
  endtask

  function automatic int port_delay();
    if (stall_pattern == STALLS_NONE)
      return 2;
    return stimulus.range(1, 8);
  endfunction

  task automatic port_step(input int          axis,
                           input logic        valid,
                           input logic [7:0]  mask,
                           input logic [511:0] data,
                           input logic [63:0] scale,
                           output logic       credit);
    int earliest;
    credit = 1'b0;
    port_stall_update(axis);

    if (!reset_acted)
      return;

    // link down: partial output discarded, every credit at home
    if (!link_view(axis + 1)) begin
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

    // beat, ignored once the reset pin has been sampled low
    if (valid === 1'b1 && reset_edges == 0) begin
      last_progress = cycle;
      port_beats[axis]++;
      if (port_held[axis] == 0)
        fail($sformatf("%s beat without a credit", axis ? "column" : "row"));
      else
        port_held[axis]--;
      check_beat(axis, mask, data, scale);
      port_due[axis].push_back(cycle + port_delay());
    end

    // credit return, one per cycle
    if (port_initial[axis] > 0) begin
      credit = 1'b1;
      port_initial[axis]--;
    end else if (!port_stalled[axis] && port_due[axis].size() != 0) begin
      earliest = 0;
      for (int i = 1; i < port_due[axis].size(); i++)
        if (port_due[axis][i] < port_due[axis][earliest])
          earliest = i;
      if (port_due[axis][earliest] <= cycle) begin
        credit = 1'b1;
        port_due[axis].delete(earliest);
      end
    end
    if (credit)
      port_held[axis]++;
    if (port_held[axis] > OUT_CREDITS)
      fail("write port model returned more than 16 credits");
  endtask

  // Fields, scales and mask against the model, slot by slot
  task automatic check_beat(input int axis, input logic [7:0] mask, input logic [511:0] data,
                            input logic [63:0] scale);
    beat_t want;
    string name;
    name = axis ? "column" : "row";
    if (expected[axis].size() == 0) begin
      fail($sformatf("%s beat with no field due: mask %02h", name, mask));
      return;
    end
    want = expected[axis].pop_front();
    port_last_tile[axis] = int'(want.tile);
    port_last_slot[axis] = int'(want.slot);
    if (port_tile_end_stalls && want.slot >= 124 && stimulus.range(0, 1) == 1)
      port_stall_left[axis] = stimulus.range(20, 80);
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

  // Slots of the finished tile become expected beats
  task automatic expect_tile(input int tile);
    beat_t beat;
    for (int axis = 0; axis < 2; axis++)
      for (int slot = 1; slot <= LAST_SLOT; slot++) begin
        if (model.slot_mask[axis][slot] == 8'h00)
          continue;
        beat                           = '0;
        {beat.mask, beat.data, beat.scale} = model.slot_beat(axis, slot);
        beat.tile                      = 32'(tile);
        beat.slot                      = 32'(slot);
        expected[axis].push_back(beat);
      end
  endtask

  // ==========================================================================
  // Tile buffer model
  // ==========================================================================

  // A tile cut by a link drop is sent again from beat 0, after the wanted
  // configuration when it differs from the reset one.
  task automatic sender_restart();
    send_down = 1'b1;
    if (send_busy && send_item.kind == 2'(ITEM_TILE))
      items.push_front(send_item);
    send_busy   = 1'b0;
    send_pause  = 0;
    send_resend = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (want_word[s] != DEFAULT_WORD)
        send_resend = 1'b1;
  endtask

  task automatic send_config(input logic [511:0] words, input bit accepted);
    logic [1023:0] data;
    data     = stimulus.config_data(words);
    in_valid = 1'b1;
    in_type  = 1'b1;
    in_data  = data;
    if (accepted)
      model.config_beat(data);
    for (int s = 0; s < SLICES; s++)
      if (!format_reserved(words[64 * s +: 3]))
        want_word[s] = words[64 * s +: 64];
  endtask

  task automatic sender_step();
    logic [1023:0] data;
    logic [511:0]  words;
    bit            accepted;

    in_valid = 1'b0;
    in_type  = 1'(stimulus.word());
    in_data  = stimulus.data();

    // beats offered while the reset pin is low must be ignored
    if (junk_offer && rst_n == 1'b0) begin
      in_valid = 1'b1;
      return;
    end

    if (!link_view(0)) begin
      if (!send_down)
        sender_restart();
      send_credits = 0;
      return;
    end
    send_down = 1'b0;

    // beats sent after the reset pin went low are lost, like those in flight
    accepted = (rst_n == 1'b1);

    // next item
    if (!send_busy && send_pause == 0) begin
      if (send_resend) begin
        for (int s = 0; s < SLICES; s++)
          words[64 * s +: 64] = want_word[s];
        send_item       = '0;
        send_item.kind  = 2'(ITEM_CONFIG);
        send_item.words = words;
        send_busy       = 1'b1;
        send_resend     = 1'b0;
      end else if (items.size() != 0) begin
        send_item = items.pop_front();
        send_beat = 0;
        if (send_item.kind == 2'(ITEM_PAUSE))
          send_pause = int'(send_item.tile);
        else
          send_busy = 1'b1;
      end
    end

    if (send_pause > 0) begin
      send_pause--;
    end else if (send_busy && send_credits > 0 && !send_hold) begin
      send_credits--;
      last_progress = cycle;
      if (send_item.kind == 2'(ITEM_CONFIG)) begin
        send_config(send_item.words, accepted);
        send_busy = 1'b0;
      end else if (inject_words.size() != 0 && int'(send_item.tile) == inject_tile &&
                   send_beat == inject_beat) begin
        send_config(inject_words.pop_front(), accepted);
      end else begin
        data     = stimulus.tile_beat(int'(send_item.tile), send_beat);
        in_valid = 1'b1;
        in_type  = 1'b0;
        in_data  = data;
        if (accepted)
          model.data_beat(send_beat, data);
        if (send_beat == 0) begin
          tiles_started++;
          start_cycle.push_back(cycle);
        end
        if (send_beat == TILE_BEATS - 1) begin
          if (accepted)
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
      credits_after_link++;
      if (send_credits > IN_CREDITS)
        fail($sformatf("tile buffer holds %0d input credits", send_credits));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The reset pin is low from time 0, so the first edge already counts. The
  // design's own assertions stay off until the reset has reached every
  // register, because a random start state means nothing before that.
  task automatic start_bench(input int reset_length);
    $assertoff;
    repeat (reset_length)
      tick();
    rst_n = 1'b1;
    if (junk_offer)
      in_valid = 1'b0;
    wait_link_up();
    $asserton;
  endtask

  // Back-to-back tiles with a two-cycle credit turnaround
  task automatic run_workload();
    int tile;
    int first;
    int last;
    real rate;
    start_bench(8);
    push_config(stimulus.mixed_config(0));
    for (int t = 0; t < 14; t++) begin
      if (t == 7)
        push_config(stimulus.mixed_config(3));
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
    end
    drain();
    first = start_cycle[2];
    last  = start_cycle[13];
    rate  = 100.0 * real'(11 * TILE_BEATS) / real'(last - first);
    $display("input rate over tiles 2 to 12: %0d data beats in %0d cycles", 11 * TILE_BEATS, last - first);
    $display("FIGURE input_rate_pct %0.2f", rate);
  endtask

  // Every format with both roundings, mixed across slices
  task automatic run_formats();
    logic [511:0] words;
    int tile;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    for (int t = 0; t < 5; t++) begin
      for (int s = 0; s < SLICES; s++)
        words[64 * s +: 64] = stimulus.random_config((s + t) % 5, (s + t / 2) % 2, 1'b1, 1'b1);
      push_config(words);
      tile = new_tile();
      for (int s = 0; s < SLICES; s++)
        stimulus.fill_normal(tile, s, 100 + 8 * s - (t % 3) * 6, 120 + 8 * s);
      push_tile(tile);
    end
    drain();
  endtask

  // Axis enables: each, both and none
  task automatic run_axes();
    logic [511:0] words;
    int tile;
    int pattern;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        pattern = (t == 4) ? 0 : (t == 5) ? 3 : (s + t) % 4;
        words[64 * s +: 64] = stimulus.random_config(s % 5, s >= 6, pattern[0], pattern[1]);
      end
      push_config(words);
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
    end
    drain();
  endtask

  // NaN, infinity, zeros, subnormals, saturation and underflow
  task automatic run_special();
    logic [511:0] words;
    int tile;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    for (int t = 0; t < 5; t++) begin
      for (int s = 0; s < SLICES; s++)
        words[64 * s +: 64] = stimulus.random_config((s + t) % 5, (t + s / 4) % 2, 1'b1, 1'b1);
      push_config(words);
      tile = new_tile();
      for (int s = 0; s < SLICES; s++)
        stimulus.fill_special(tile, s, s);
      push_tile(tile);
    end
    drain();
  endtask

  // Independent random stalls of both output links
  task automatic run_stalls();
    int tile;
    start_bench(8);
    stall_pattern        = STALLS_ROW;
    port_tile_end_stalls = 1'b1;
    for (int t = 0; t < 6; t++) begin
      if (t % 2 == 0)
        push_config(stimulus.mixed_config(t));
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
    end
    drain();
  endtask

  // Minimum reset in mid-tile while the row link has no credit
  task automatic run_reset_mid();
    int tile;
    int marked;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    push_config(stimulus.mixed_config(1));
    for (int t = 0; t < 4; t++) begin
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
      if (t == 1)
        marked = tile;
    end
    wait_port_slot(0, marked, 60);
    port_force_stall[0] = 1'b1;
    while (port_held[0] != 0)
      tick();
    repeat (20)
      tick();
    apply_reset(4);
    port_force_stall[0] = 1'b0;
    for (int t = 0; t < 2; t++) begin
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
    end
    drain();
  endtask

  // Beats during reset, credit count after reset, first beat after a credit
  task automatic count_credits_after_reset();
    send_hold = 1'b1;
    wait_link_up();
    repeat (40)
      tick();
    if (credits_after_link != IN_CREDITS)
      fail($sformatf("%0d input credits after reset, expected %0d", credits_after_link, IN_CREDITS));
    send_hold = 1'b0;
  endtask

  task automatic run_reset_first();
    int tile;
    int marked;
    junk_offer = 1'b1;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    junk_offer = 1'b0;
    repeat (40)
      tick();
    if (credits_after_link != IN_CREDITS)
      fail($sformatf("%0d input credits after the first reset, expected %0d",
                     credits_after_link, IN_CREDITS));

    // no credit is returned after the first 16, so any extra beat is an error
    port_force_stall[0] = 1'b1;
    port_force_stall[1] = 1'b1;
    push_config(stimulus.mixed_config(2));
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);
    while (port_held[0] != 0 && port_held[1] != 0)
      tick();
    repeat (40)
      tick();
    drain();

    // mid-traffic, then the tile buffer sends as soon as credits arrive
    for (int t = 0; t < 3; t++) begin
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
      if (t == 0)
        marked = tiles_started;
    end
    wait_tile_started(marked + 1);
    repeat (37)
      tick();
    junk_offer    = 1'b1;
    neighbour_lag = 1;
    apply_reset(4);
    junk_offer    = 1'b0;
    drain();

    // idle, longer reset, count again
    junk_offer = 1'b1;
    apply_reset(6);
    junk_offer = 1'b0;
    count_credits_after_reset();
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);
    drain();
  endtask

  // Stochastic tiles with their own seeds, then one seed over several tiles.
  // The stalls start after the tiles are drawn, so both patterns get the
  // same tiles and seeds.
  task automatic run_seeds(input int pattern);
    logic [511:0] words;
    int tile;
    start_bench(8);
    for (int t = 0; t < 6; t++) begin
      if (t < 4) begin
        for (int s = 0; s < SLICES; s++)
          words[64 * s +: 64] = stimulus.random_config((s + t) % 5, 1'b1, 1'b1, 1'b1);
        push_config(words);
      end
      if (t == 5)
        push_pause(300);
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
    end
    stall_pattern = pattern;
    drain();
  endtask

  // Block reset alone in mid-traffic, at two points of the tile flow
  task automatic run_reset_alone();
    int tile;
    int marked;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    neighbour_lag = 2;
    push_config(stimulus.mixed_config(4));
    for (int t = 0; t < 6; t++) begin
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
      if (t == 3)
        marked = tile;
    end
    wait_tile_started(3);
    repeat (70)
      tick();
    apply_reset(5);
    wait_port_slot(1, marked, 30);
    apply_reset(4);
    for (int t = 0; t < 2; t++) begin
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
    end
    drain();
  endtask

  // Minimum resets at many cycles of a tile, alone and back to back
  task automatic run_reset_sweep();
    int offsets [17] = '{0, 1, 2, 3, 5, 11, 64, 126, 127, 128, 131, 150, 200, 259, 263, 300, 385};
    int tile;
    int marked;
    start_bench(4);
    stall_pattern = STALLS_SHORT;
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);
    drain();
    foreach (offsets[i]) begin
      neighbour_lag = i % 3;
      push_config(stimulus.mixed_config(i));
      for (int t = 0; t < 2; t++) begin
        tile = new_tile();
        stimulus.fill_mixed(tile);
        push_tile(tile);
      end
      marked = tiles_started;
      wait_tile_started(marked + 1);
      repeat (offsets[i])
        tick();
      apply_reset(4);
      case (i % 4)
        1: begin
          tick();
          apply_reset(4);
        end
        2: begin
          wait_link_up();
          apply_reset(4);
        end
        3: begin
          wait_link_up();
          repeat (i % 3)
            tick();
          apply_reset(4);
        end
        default: ;
      endcase
      tile = new_tile();
      stimulus.fill_mixed(tile);
      push_tile(tile);
      drain();
    end
  endtask

  // Configuration beats in mid-tile, back to back, and reserved codes
  task automatic run_config_mid();
    logic [511:0] words;
    int tile;
    int held;
    start_bench(8);
    stall_pattern = STALLS_SHORT;
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config(s % 5, 1'b0, 1'b1, 1'b1);
    push_config(words);

    // two beats in mid-tile, the second wins except where it is reserved
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);
    inject_tile = tile;
    inject_beat = 50;
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config((s + 1) % 5, 1'b1, 1'b1, 1'b1);
    inject_words.push_back(words);
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config((s == 6) ? 5 : (s + 2) % 5, 1'b1, s != 3, 1'b1);
    inject_words.push_back(words);
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);

    // reserved codes keep the running configuration and its random sequence
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config((s == 2) ? 6 : (s == 5) ? 7 : (s + 3) % 5, s % 2, 1'b1, 1'b1);
    push_config(words);
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);

    // back to back between tiles, more beats than a tile buffer has slots
    for (int b = 0; b < 150; b++)
      push_config(stimulus.random_words());
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config((s + 4) % 5, 1'b1, 1'b1, s != 1);
    push_config(words);
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config((s == 0) ? 5 : s % 5, s % 3 == 0, 1'b1, 1'b1);
    push_config(words);
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);
    held = tile;
    tile = new_tile();
    stimulus.fill_mixed(tile);
    push_tile(tile);

    // The held tile sits in buffer 1 while the tile ahead is read out and
    // released. Its second half and the next tile's first beat then arrive
    // back to back, so the next tile takes its configuration while the held
    // tile still waits for its read.
    wait_tile_started(held + 1);
    while (send_beat < TILE_BEATS / 2)
      tick();
    send_hold = 1'b1;
    while (expected[0].size() != 0 || expected[1].size() != 0)
      tick();
    repeat (20)
      tick();
    for (int s = 0; s < SLICES; s++)
      words[64 * s +: 64] = stimulus.random_config((s + 2) % 5, s % 3 != 0, s % 2, !(s % 2));
    inject_tile = held;
    inject_beat = TILE_BEATS / 2;
    inject_words.push_back(words);
    send_hold = 1'b0;
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    int pattern;
    cycle                = 0;
    errors               = 0;
    reset_edges          = 0;
    reset_acted          = 1'b0;
    link_seen            = 1'b0;
    link_wait            = 0;
    neighbour_lag        = 0;
    for (int link = 0; link < 3; link++)
      for (int i = 0; i < 3; i++)
        link_history[link][i] = 1'b0;
    tiles_made           = 0;
    send_busy            = 1'b0;
    send_beat            = 0;
    send_credits         = 0;
    send_pause           = 0;
    send_hold            = 1'b0;
    send_down            = 1'b1;
    send_resend          = 1'b0;
    junk_offer           = 1'b0;
    inject_tile          = -1;
    inject_beat          = 0;
    tiles_started        = 0;
    tiles_sent           = 0;
    credits_after_link   = 0;
    last_progress        = 0;
    stall_pattern        = STALLS_NONE;
    port_tile_end_stalls = 1'b0;
    tiles_written        = 0;
`ifdef MXQ_MONITORS
    path_known           = 1'b0;
    path_count           = 0;
    for (int i = 0; i < 3; i++) begin
      path_reset[i] = 1'b0;
      path_beat[i]  = 1'b0;
    end
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++)
        tile_writes[s][b] = 0;
`endif
    for (int s = 0; s < SLICES; s++)
      want_word[s] = DEFAULT_WORD;
    for (int axis = 0; axis < 2; axis++) begin
      port_up[axis]          = 1'b0;
      port_held[axis]        = 0;
      port_initial[axis]     = 0;
      port_force_stall[axis] = 1'b0;
      port_stalled[axis]     = 1'b0;
      port_stall_left[axis]  = 0;
      port_flow_left[axis]   = 0;
      port_last_tile[axis]   = -1;
      port_last_slot[axis]   = 0;
      port_beats[axis]       = 0;
    end
    items.delete();
    inject_words.delete();
    start_cycle.delete();
    expected[0].delete();
    expected[1].delete();
    model = new();

    scan_en        = 1'b0;
    scan_in        = '0;
    in_valid       = 1'b0;
    in_type        = 1'b0;
    in_data        = '0;
    out_row_credit = 1'b0;
    out_col_credit = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus = new(32'h2545_F491 ^ 32'(seed * 7919));
    foreach (test_name[i])
      stimulus.state = stimulus.word() ^ 32'(test_name[i]);

    case (test_name)
      "workload":    run_workload();
      "formats":     run_formats();
      "axes":        run_axes();
      "special":     run_special();
      "stalls":      run_stalls();
      "reset_mid":   run_reset_mid();
      "reset_first": run_reset_first();
      "seeds": begin
        if (!$value$plusargs("stall=%d", pattern))
          pattern = 1;
        run_seeds((pattern == 2) ? STALLS_COLUMN : STALLS_ROW);
      end
      "reset_alone": run_reset_alone();
      "reset_sweep": run_reset_sweep();
      "config_mid":  run_config_mid();
      default:       fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d tiles sent, %0d row and %0d column beats checked, %0d tiles written",
             test_name, tiles_sent, port_beats[0], port_beats[1], tiles_written);
    finish_run();
  end

endmodule
