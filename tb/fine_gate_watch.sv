// Fine clock gates of a tile

`timescale 1ns/1ps

module fine_gate_watch
  import olt_bench_pkg::*;
#(
  parameter int TILE            = 0,
  parameter int NUM_CORRELATORS = 12,
  parameter int NUM_GATES       = 2 * NUM_CORRELATORS + 3
) (
  input  logic                 clk_core,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [NUM_GATES-1:0] clock,
  input  logic [NUM_GATES-1:0] gated_clock,
  input  logic [NUM_GATES-1:0] need
);

  // Gate order: upper halves i and q of each correlator, then the model gates and the chip gate
  localparam int CARRIER_MODEL = 2 * NUM_CORRELATORS;
  localparam int CODE_MODEL    = CARRIER_MODEL + 1;
  localparam int CHIP          = CARRIER_MODEL + 2;

  // Edges at the gates' pins in the current cycle, and the need taken before them
  bit   [NUM_GATES-1:0] clock_rose = '0;
  bit   [NUM_GATES-1:0] gated_rose = '0;
  bit   [NUM_GATES-1:0] need_held = '0;
  logic                 armed = 1'b0;
  real                  edge_time = 0.0;

  // Totals
  longint checked = 0;
  longint needed = 0;
  longint unneeded = 0;
  longint missing = 0;

  function automatic string gate_name(input int g);
    if (g == CARRIER_MODEL)
      return "carrier model gate";
    if (g == CODE_MODEL)
      return "code model gate";
    if (g == CHIP)
      return "chip gate";
    return $sformatf("correlator %0d upper %s gate", g / 2, g % 2 ? "q" : "i");
  endfunction

  function automatic int first_of(input bit [NUM_GATES-1:0] gates);
    for (int g = 0; g < NUM_GATES; g++)
      if (gates[g])
        return g;
    return -1;
  endfunction

  // Time each edge
  always @(posedge clk_core)
    edge_time = $realtime;

  // Collect the pins' levels in the high phase of clk_core. The gates sit
  // below clk_core with no delay, so a pin is high there only in a cycle
  // whose edge it passed, and one process watches all the pins at a time.
  always @(clock or gated_clock) begin
    if (clk_core === 1'b1) begin
      clock_rose |= clock;
      gated_rose |= gated_clock;
    end
  end

  // Judge the edges of a cycle in its low phase, against the need taken in
  // the low phase before. A reset that falls in between also closes the
  // parent gates, so the cycle it cuts has no edge to judge.
  always @(negedge clk_core) begin
    bit [NUM_GATES-1:0] wanted;
    bit [NUM_GATES-1:0] extra;
    bit [NUM_GATES-1:0] held_back;

    if (armed) begin
      wanted    = clock_rose & need_held;
      extra     = gated_rose & ~wanted;
      held_back = wanted & ~gated_rose;
      checked  += $countones(clock_rose);
      needed   += $countones(gated_rose & wanted);

      if (extra != '0) begin
        if (unneeded == 0)
          fail($sformatf("gates: tile %0d's %s passed an unneeded edge at %0.3f ns",
                         TILE, gate_name(first_of(extra)), edge_time));
        unneeded += $countones(extra);
      end

      if (held_back != '0) begin
        if (missing == 0)
          fail($sformatf("gates: tile %0d's %s held back a needed edge at %0.3f ns",
                         TILE, gate_name(first_of(held_back)), edge_time));
        missing += $countones(held_back);
      end
    end

    // Take the need for the coming edge
    clock_rose = '0;
    gated_rose = '0;
    need_held = need;
    armed = test_mode === 1'b0 && scan_en === 1'b0;
  end

  // Report the edges checked in the tile
  final
    $display("gates: tile %0d, fine gates passed %0d needed edges, %0d unneeded, %0d missing, of %0d edges at their clock pins",
             TILE, needed, unneeded, missing, checked);

endmodule
