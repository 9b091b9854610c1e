// ============================================================================
// mxq_tb_monitors.sv : bank write and clock gate monitors
// ============================================================================

`timescale 1ns/1ps

// The monitors are bound to the register file and the clock gate cell by
// module name, because these two keep their names in the RTL and in the
// flattened design. The slice and bank come from %m.
//
// Seen to fail on a bad input: the sign-off mutants with the data beat stuck
// at 1 in the bank 3 write enable (extra writes) and with the clock of the
// bank 1 write clock gate inverted (gate and write at the falling edge).

package mxq_tb_monitors;

  import mxq_tb_model::SLICES;

  localparam int BANKS       = 4;
  localparam int SLICE_GATES = 11;

  realtime clock_rise = -1.0;
  int      bank_writes   [SLICES][BANKS];
  int      bank_monitors [SLICES][BANKS];
  int      gate_monitors [SLICES];
  int      other_gates   = 0;
  string   faults [$];

  // Index after a name such as u_slice or u_bank, -1 when it is missing
  function automatic int name_index(input string path, input string name);
    int value;
    int at;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) != name)
        continue;
      value = -1;
      at    = i + name.len();
      while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + int'(path[at] - "0");
        at++;
      end
      if (value >= 0)
        return value;
    end
    return -1;
  endfunction

  // Called by the bench just before clk rises
  function automatic void clock_rose();
    clock_rise = $realtime;
  endfunction

  // ==========================================================================
  // Register file writes
  // ==========================================================================

  function automatic void bank_placed(input string path, output int slice, output int bank);
    slice = name_index(path, "u_slice");
    bank  = name_index(path, "u_bank");
    if (slice < 0 || slice >= SLICES || bank < 0 || bank >= BANKS) begin
      faults.push_back($sformatf("no slice and bank in the register file path %s", path));
      slice = -1;
      return;
    end
    bank_monitors[slice][bank]++;
  endfunction

  function automatic void bank_written(input int slice, input int bank, input string path);
    if ($realtime != clock_rise)
      faults.push_back($sformatf("%s written at %0.3f ns, away from a rising edge of clk",
                                 path, $realtime));
    if (slice >= 0)
      bank_writes[slice][bank]++;
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  function automatic void gate_placed(input string path);
    int slice;
    slice = name_index(path, "u_slice");
    if (slice >= 0 && slice < SLICES)
      gate_monitors[slice]++;
    else
      other_gates++;
  endfunction

  function automatic void gate_rose(input string path);
    if ($realtime != clock_rise)
      faults.push_back($sformatf("%s: gated clock rose at %0.3f ns, away from a rising edge of clk",
                                 path, $realtime));
  endfunction

endpackage

// ============================================================================
// Monitors
// ============================================================================

module mxq_bank_monitor (
  input wire wclk,
  input wire wen_in
);

  string path;
  int    slice;
  int    bank;

  initial begin
    path = $sformatf("%m");
    mxq_tb_monitors::bank_placed(path, slice, bank);
  end

  always @(posedge wclk)
    if (wen_in === 1'b1)
      mxq_tb_monitors::bank_written(slice, bank, path);

endmodule

module mxq_gate_monitor (
  input wire GCLK
);

  string path;

  initial begin
    path = $sformatf("%m");
    mxq_tb_monitors::gate_placed(path);
  end

  always @(posedge GCLK)
    mxq_tb_monitors::gate_rose(path);

endmodule

bind fakeregfile_128x64 mxq_bank_monitor u_write_monitor (.wclk(wclk), .wen_in(wen_in));
bind ICGx1_ASAP7_75t_R  mxq_gate_monitor u_rise_monitor  (.GCLK(GCLK));
