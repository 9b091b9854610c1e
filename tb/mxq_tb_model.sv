// ============================================================================
// mxq_tb_model.sv : reference model of the quantizer and packer
// ============================================================================

`timescale 1ns/1ps

package mxq_tb_model;

  localparam int          SLICES        = 8;
  localparam int          LANES         = 8;
  localparam int          TILE_BEATS    = 128;
  localparam int          LAST_SLOT     = 128;
  localparam logic [63:0] DEFAULT_WORD  = 64'h0000_0000_0000_0030;
  localparam logic [31:0] LFSR_TAPS     = 32'h8020_0003;
  localparam logic [31:0] SEED_STEP     = 32'h9E37_79B9;

  // ==========================================================================
  // Element formats
  // ==========================================================================

  function automatic bit format_reserved(input logic [2:0] code);
    return code > 3'd4;
  endfunction

  function automatic int format_width(input logic [2:0] code);
    case (code)
      3'd0, 3'd1: return 8;
      3'd2, 3'd3: return 6;
      default:    return 4;
    endcase
  endfunction

  function automatic int format_mantissa(input logic [2:0] code);
    case (code)
      3'd0:    return 3;
      3'd1:    return 2;
      3'd2:    return 2;
      3'd3:    return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int format_bias(input logic [2:0] code);
    case (code)
      3'd0:    return 7;
      3'd1:    return 15;
      3'd2:    return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int format_emax(input logic [2:0] code);
    case (code)
      3'd0:    return 8;
      3'd1:    return 15;
      3'd2:    return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int format_max_code(input logic [2:0] code);
    case (code)
      3'd0:       return 'h7E;
      3'd1:       return 'h7B;
      3'd2, 3'd3: return 'h1F;
      default:    return 'h07;
    endcase
  endfunction

  function automatic int format_fields(input logic [2:0] code);
    return 32 * format_width(code) / 64;
  endfunction

  // Read step at which field f of a block holds its last bit
  function automatic int field_step(input logic [2:0] code, input int field);
    return ((64 * field + 63) / format_width(code)) / 4;
  endfunction

  // ==========================================================================
  // Block scale and element code
  // ==========================================================================

  function automatic logic [7:0] block_scale(input logic [7:0] max_exponent,
                                             input logic [2:0] code);
    int emax;
    emax = format_emax(code);
    if (max_exponent == 8'hFF)
      return 8'hFF;
    if (int'(max_exponent) >= emax)
      return 8'(int'(max_exponent) - emax);
    return 8'h00;
  endfunction

  function automatic logic [7:0] element_code(input logic [15:0] value,
                                              input logic [7:0]  scale,
                                              input logic [2:0]  code,
                                              input bit          stochastic,
                                              input logic [15:0] random);
    int          width;
    int          mantissa_bits;
    int          exponent;
    int          scaled;
    int          shift;
    int          kept;
    int          guard;
    int          sticky;
    int          rounded;
    int          magnitude;
    logic [7:0]  significand;
    logic [23:0] aligned;
    logic [7:0]  sign_bit;

    width         = format_width(code);
    mantissa_bits = format_mantissa(code);
    exponent      = int'(value[14:7]);
    significand   = {1'b1, value[6:0]};
    sign_bit      = value[15] ? 8'(1 << (width - 1)) : 8'h00;

    if (scale == 8'hFF)
      return 8'h00;
    if (exponent == 0)
      return sign_bit;

    scaled = exponent - int'(scale) + format_bias(code);
    shift  = (7 - mantissa_bits) + ((scaled < 1) ? (1 - scaled) : 0);

    if (shift > 24) begin
      rounded = 0;
    end else begin
      aligned = {significand, 16'h0000} >> shift;
      kept    = int'(aligned[23:16]);
      if (stochastic) begin
        rounded = (int'(aligned) + int'(random)) >> 16;
      end else begin
        guard   = (shift - 1 >= 8) ? 0 : int'(significand[shift - 1]);
        sticky  = (shift - 1 >= 8) ? 1 : int'((significand & 8'((1 << (shift - 1)) - 1)) != 8'h00);
        rounded = kept + (guard & (sticky | (kept & 1)));
      end
    end

    magnitude = ((((scaled > 1) ? scaled : 1) - 1) << mantissa_bits) + rounded;
    if (magnitude > format_max_code(code))
      magnitude = format_max_code(code);
    return sign_bit | 8'(magnitude);
  endfunction

  // ==========================================================================
  // Lane random source
  // ==========================================================================

  function automatic logic [31:0] lfsr_advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 16; i++)
      next = (next >> 1) ^ (next[0] ? LFSR_TAPS : 32'h0);
    return next;
  endfunction

  function automatic logic [31:0] lfsr_load(input logic [31:0] seed, input int lane);
    logic [31:0] value;
    value = seed ^ (32'(lane + 1) * SEED_STEP);
    return (value == 32'h0) ? 32'h1 : value;
  endfunction

  // ==========================================================================
  // Configuration word
  // ==========================================================================

  function automatic logic [63:0] config_word(input int          format,
                                              input bit          stochastic,
                                              input bit          row_enable,
                                              input bit          col_enable,
                                              input logic [31:0] seed,
                                              input logic [25:0] filler);
    return {seed, filler, col_enable, row_enable, stochastic, 3'(format)};
  endfunction

  // ==========================================================================
  // Tile store bank map
  // ==========================================================================

  // Bank of word (R, 2j + word) of beat 8R + j
  function automatic int beat_bank(input int beat, input int word);
    int row;
    int column;
    int upper;
    row    = beat / 8;
    column = 2 * (beat % 8) + word;
    upper  = (row > column) ? 1 : (row < column) ? 0 : row % 2;
    return (row + column) % 2 + 2 * upper;
  endfunction

  // ==========================================================================
  // Slice model
  // ==========================================================================

  // Holds what every slice has been sent and predicts, for each read step
  // of the last finished tile, the field and scale that each slice emits.
  // Slot s of an axis is the advance that carries the fields of read step
  // s (1 to 127) and slot 128 is the advance after step 127.
  class mxq_reference;

    logic [15:0] element       [SLICES][32][32];
    logic [63:0] pending_word  [SLICES];
    bit          pending_new   [SLICES];
    logic [63:0] active_word   [SLICES];
    bit          active_reload [SLICES];
    logic [31:0] lfsr          [SLICES][2 * LANES];

    logic [7:0]  slot_mask     [2][LAST_SLOT + 1];
    logic [63:0] slot_field    [2][LAST_SLOT + 1][SLICES];
    logic [7:0]  slot_scale    [2][LAST_SLOT + 1][SLICES];

    logic [7:0]  codes         [2][32][32];
    logic [7:0]  scales        [2][32];

    function new();
      reset();
    endfunction

    // Reset configuration, seed reload at the next tile
    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        pending_word[s]  = DEFAULT_WORD;
        pending_new[s]   = 1'b1;
        active_word[s]   = DEFAULT_WORD;
        active_reload[s] = 1'b0;
        for (int k = 0; k < 2 * LANES; k++)
          lfsr[s][k] = 32'h1;
      end
    endfunction

    // Reserved format codes are dropped per slice
    function void config_beat(input logic [1023:0] data);
      logic [63:0] word;
      for (int s = 0; s < SLICES; s++) begin
        word = data[128 * s +: 64];
        if (!format_reserved(word[2:0])) begin
          pending_word[s] = word;
          pending_new[s]  = 1'b1;
        end
      end
    endfunction

    // Beat b holds a 2x4 patch per slice at rows 2(b/8), columns 4(b%8)
    function void data_beat(input int beat, input logic [1023:0] data);
      int row;
      int col;
      if (beat == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          active_word[s]   = pending_word[s];
          active_reload[s] = pending_new[s];
          pending_new[s]   = 1'b0;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 8; i++) begin
          row = 2 * (beat / 8) + i / 4;
          col = 4 * (beat % 8) + i % 4;
          element[s][row][col] = data[16 * (8 * s + i) +: 16];
        end
      end
      if (beat == TILE_BEATS - 1)
        tile_done();
    endfunction

    function void tile_done();
      for (int axis = 0; axis < 2; axis++) begin
        for (int slot = 0; slot <= LAST_SLOT; slot++) begin
          slot_mask[axis][slot] = 8'h00;
          for (int s = 0; s < SLICES; s++) begin
            slot_field[axis][slot][s] = 64'h0;
            slot_scale[axis][slot][s] = 8'h00;
          end
        end
      end
      for (int s = 0; s < SLICES; s++)
        slice_tile(s);
    endfunction

    function void slice_tile(input int s);
      logic [2:0]   format;
      bit           stochastic;
      bit           enable [2];
      logic [31:0]  seed;
      logic [7:0]   max_exponent;
      int           slot;

      format     = active_word[s][2:0];
      stochastic = active_word[s][3];
      enable[0]  = active_word[s][4];
      enable[1]  = active_word[s][5];
      seed       = active_word[s][63:32];

      // block scales
      for (int r = 0; r < 32; r++) begin
        max_exponent = 8'h00;
        for (int c = 0; c < 32; c++)
          if (element[s][r][c][14:7] > max_exponent)
            max_exponent = element[s][r][c][14:7];
        scales[0][r] = block_scale(max_exponent, format);
      end
      for (int c = 0; c < 32; c++) begin
        max_exponent = 8'h00;
        for (int r = 0; r < 32; r++)
          if (element[s][r][c][14:7] > max_exponent)
            max_exponent = element[s][r][c][14:7];
        scales[1][c] = block_scale(max_exponent, format);
      end

      // seed load at read step 0
      if (active_reload[s])
        for (int k = 0; k < 2 * LANES; k++)
          lfsr[s][k] = lfsr_load(seed, k);

      // lanes in read order, a disabled axis keeps its sequence
      for (int step = 0; step < TILE_BEATS; step++)
        for (int lane_id = 0; lane_id < 2 * LANES; lane_id++)
          lane_step(s, lane_id, step, format, stochastic && enable[lane_id / LANES]);

      // fields and their slots
      for (int axis = 0; axis < 2; axis++) begin
        if (!enable[axis])
          continue;
        for (int b = 0; b < 32; b++)
          for (int f = 0; f < format_fields(format); f++) begin
            slot = 8 * (b / 2) + field_step(format, f) + (b % 2);
            slot_mask[axis][slot][s]  = 1'b1;
            slot_field[axis][slot][s] = block_field(axis, b, f, format_width(format));
            slot_scale[axis][slot][s] = scales[axis][b];
          end
      end
    endfunction

    // Row lanes 0-3 take block 2a, lanes 4-7 block 2a+1, positions 4j to 4j+3
    function void lane_step(input int s, input int lane_id, input int step,
                            input logic [2:0] format, input bit stochastic);
      int          axis;
      int          lane;
      int          block;
      int          position;
      logic [15:0] value;
      axis     = lane_id / LANES;
      lane     = lane_id % LANES;
      block    = 2 * (step / 8) + lane / 4;
      position = 4 * (step % 8) + lane % 4;
      value    = (axis == 0) ? element[s][block][position] : element[s][position][block];
      codes[axis][block][position] = element_code(value, scales[axis][block], format, stochastic,
                                                  lfsr[s][lane_id][15:0]);
      if (stochastic)
        lfsr[s][lane_id] = lfsr_advance(lfsr[s][lane_id]);
    endfunction

    // Code k of a block sits at bits w*k+w-1 to w*k of its bit string
    function logic [63:0] block_field(input int axis, input int block, input int field, input int width);
      logic [255:0] bits;
      bits = '0;
      for (int k = 0; k < 32; k++)
        for (int i = 0; i < width; i++)
          bits[width * k + i] = codes[axis][block][k][i];
      return bits[64 * field +: 64];
    endfunction

    // Expected beat of one slot: {mask, fields, scales}
    function logic [583:0] slot_beat(input int axis, input int slot);
      logic [511:0] fields;
      logic [63:0]  beat_scales;
      for (int s = 0; s < SLICES; s++) begin
        fields[64 * s +: 64]   = slot_field[axis][slot][s];
        beat_scales[8 * s +: 8] = slot_scale[axis][slot][s];
      end
      return {slot_mask[axis][slot], fields, beat_scales};
    endfunction

  endclass

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Own generator, so that tiles and stalls repeat in every simulator
  class mxq_stimulus;

    localparam int STORE = 24;

    logic [15:0] tile [STORE][SLICES][32][32];
    logic [31:0] state;

    function new(input logic [31:0] seed);
      state = (seed == 32'h0) ? 32'h2545_F491 : seed;
    endfunction

    function logic [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(input int low, input int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit coin();
      return word() >= 32'h8000_0000;
    endfunction

    function logic [1023:0] data();
      logic [1023:0] value;
      for (int i = 0; i < 32; i++)
        value[32 * i +: 32] = word();
      return value;
    endfunction

    function logic [15:0] bf16(input bit sign, input int exponent, input int mantissa);
      return {sign, 8'(exponent), 7'(mantissa)};
    endfunction

    // ------------------------------------------------------------------------
    // Tile contents
    // ------------------------------------------------------------------------

    // Normal numbers, exponents spread over a window
    function void fill_normal(input int serial, input int s, input int low, input int high);
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++)
          tile[serial % STORE][s][r][c] = bf16(coin(), range(low, high), range(0, 127));
    endfunction

    function void copy_slice(input int serial, input int from, input int to);
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 32; c++)
          tile[serial % STORE][to][r][c] = tile[serial % STORE][from][r][c];
    endfunction

    // Each pair of slices gets its own exponent window, slices 0 and 4 match
    function void fill_mixed(input int serial);
      int centre;
      for (int s = 0; s < SLICES; s += 2) begin
        centre = range(60, 190);
        fill_normal(serial, s, centre - range(0, 24), centre);
        fill_normal(serial, s + 1, centre - 40, centre + 10);
      end
      copy_slice(serial, 0, 4);
    endfunction

    function void fill_special(input int serial, input int s, input int kind);
      int t;
      int pick;
      t = serial % STORE;
      case (kind)
        0: begin
          // NaN and infinity in a few rows and columns
          fill_normal(serial, s, 110, 140);
          tile[t][s][3][17]  = bf16(0, 255, 'h41);
          tile[t][s][20][20] = bf16(1, 255, 'h01);
          tile[t][s][9][4]   = bf16(0, 255, 0);
          tile[t][s][30][29] = bf16(1, 255, 0);
        end
        1: begin
          // zeros, negative zeros and subnormals, one empty row and column
          fill_normal(serial, s, 100, 130);
          for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++)
              if (r == 7 || c == 12 || range(0, 9) < 4)
                tile[t][s][r][c] = bf16(coin(), 0, coin() ? range(1, 127) : 0);
        end
        2: begin
          // saturation at the top of each block
          for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++)
              tile[t][s][r][c] = bf16(coin(), range(128, 130), 120 + range(0, 7));
        end
        3: begin
          // exponents below every format's emax, so the scale clamps to 0
          for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++)
              tile[t][s][r][c] = bf16(coin(), (r < 4) ? 1 : range(1, 7), range(0, 127));
        end
        4: begin
          // full exponent range, most elements underflow
          for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++)
              tile[t][s][r][c] = bf16(coin(), range(1, 254), range(0, 127));
        end
        5: begin
          // ties and subnormal results near the block maximum
          for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++) begin
              pick = range(0, 7);
              tile[t][s][r][c] = bf16(coin(), range(118, 134),
                                      (pick < 2) ? range(0, 127) :
                                      (range(0, 15) << 3) | ((pick < 5) ? 4 : 0));
            end
        end
        6: begin
          // largest finite inputs, one per row, small elsewhere
          fill_normal(serial, s, 1, 40);
          for (int r = 0; r < 32; r++)
            tile[t][s][r][(r * 7) % 32] = bf16(r % 2, 254, (r < 16) ? 'h7F : range(0, 127));
        end
        default: begin
          // every class mixed
          for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++) begin
              pick = range(0, 99);
              if (pick < 1)
                tile[t][s][r][c] = bf16(coin(), 255, range(0, 127));
              else if (pick < 15)
                tile[t][s][r][c] = bf16(coin(), 0, range(0, 127));
              else if (pick < 25)
                tile[t][s][r][c] = bf16(coin(), range(1, 254), range(0, 127));
              else
                tile[t][s][r][c] = bf16(coin(), range(120, 126), range(0, 127));
            end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    // Beat b carries a 2x4 patch per slice at rows 2(b/8), columns 4(b%8)
    function logic [1023:0] tile_beat(input int serial, input int beat);
      logic [1023:0] value;
      int            row;
      int            col;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 8; i++) begin
          row = 2 * (beat / 8) + i / 4;
          col = 4 * (beat % 8) + i % 4;
          value[16 * (8 * s + i) +: 16] = tile[serial % STORE][s][row][col];
        end
      return value;
    endfunction

    // Reserved bits and the unused half of each share carry noise
    function logic [1023:0] config_data(input logic [511:0] words);
      logic [1023:0] value;
      value = data();
      for (int s = 0; s < SLICES; s++)
        value[128 * s +: 64] = words[64 * s +: 64];
      return value;
    endfunction

    function logic [63:0] random_config(input int format, input bit stochastic,
                                        input bit row_enable, input bit col_enable);
      return config_word(format, stochastic, row_enable, col_enable, word(), 26'(word()));
    endfunction

    // Any format code, reserved ones included
    function logic [511:0] random_words();
      logic [511:0] words;
      for (int s = 0; s < SLICES; s++)
        words[64 * s +: 64] = random_config(range(0, 7), coin(), coin(), coin());
      return words;
    endfunction

    // Formats rotate over the slices, slice 4 repeats slice 0
    function logic [511:0] mixed_config(input int rotate);
      logic [511:0] words;
      for (int s = 0; s < SLICES; s++)
        words[64 * s +: 64] = random_config((s + rotate) % 5, ((s + rotate) / 2) % 2, 1'b1, 1'b1);
      words[64 * 4 +: 64] = words[63:0];
      return words;
    endfunction

  endclass

endpackage
