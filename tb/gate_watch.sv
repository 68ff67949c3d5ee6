// Clock gates of disabled channels

`timescale 1ns/1ps

module gate_watch
  import olt_bench_pkg::*;
#(
  parameter int NUM_TILES       = 5,
  parameter int MARGIN_CYCLES   = 16,
  parameter int STOP_BOUNDARIES = 2
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_reg,
  input  logic                 test_mode,
  input  logic                 setup_released,
  input  int                   boundaries,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  input  logic                 reg_ack,
  input  logic [NUM_TILES-1:0] tile_clock,
  input  logic [NUM_TILES-1:0] channel_clock
);

  // Host operations seen at the register port
  logic                 req_previous = 1'b0;
  logic                 ack_previous = 1'b0;
  logic                 op_enable = 1'b0;
  logic [NUM_TILES-1:0] op_enable_bits = '0;
  logic [NUM_TILES-1:0] op_tiles = '0;
  logic [NUM_TILES-1:0] open_tiles = '0;
  logic                 open_enable = 1'b0;

  // Channel state as the ports allow it to be known. The margin covers the
  // trunk gate's six hold cycles and the two of the reset synchronizer.
  logic [NUM_TILES-1:0] enable_seen = '0;
  logic [NUM_TILES-1:0] dormant = '1;
  int                   enabled_until [NUM_TILES];
  int                   access_left [NUM_TILES];
  int                   reset_left = MARGIN_CYCLES;

  // Cycles in which each clock must stand still, and edges seen in them
  logic [NUM_TILES-1:0] trunk_still = '0;
  logic [NUM_TILES-1:0] channel_still = '0;
  longint               trunk_cycles [NUM_TILES];
  longint               channel_cycles [NUM_TILES];
  int                   trunk_edges [NUM_TILES];
  int                   channel_edges [NUM_TILES];

  initial begin
    for (int t = 0; t < NUM_TILES; t++) begin
      enabled_until[t] = 0;
      access_left[t] = 0;
      trunk_cycles[t] = 0;
      channel_cycles[t] = 0;
      trunk_edges[t] = 0;
      channel_edges[t] = 0;
    end
    $display("gates: watching the trunk and channel clocks of %0d tiles", NUM_TILES);
  end

  function automatic logic [NUM_TILES-1:0] tiles_of(input logic [11:0] addr);
    tiles_of = '0;
    if (addr[11] && int'(addr[10:8]) < NUM_TILES)
      tiles_of[addr[10:8]] = 1'b1;
  endfunction

  // Follow the host operations in the middle of each clk_reg cycle. An
  // operation cut by a register reset stays open until the next acknowledge,
  // because the core may still perform it until then.
  always @(negedge clk_reg) begin
    if (reg_req === 1'b1 && req_previous !== 1'b1) begin
      op_tiles = tiles_of(reg_addr);
      op_enable = (reg_we === 1'b1) && reg_addr == ADDR_CHAN_ENABLE;
      op_enable_bits = reg_wdata[NUM_TILES-1:0];
      open_tiles |= op_tiles;
      if (op_enable) begin
        open_enable = 1'b1;
        enable_seen |= op_enable_bits;
      end
    end
    if (reg_ack === 1'b1 && ack_previous !== 1'b1) begin
      for (int t = 0; t < NUM_TILES; t++)
        if (open_tiles[t])
          access_left[t] = MARGIN_CYCLES;
      open_tiles = '0;
      open_enable = 1'b0;
      if (op_enable)
        enable_seen = op_enable_bits;
      op_enable = 1'b0;
    end
    req_previous = reg_req;
    ack_previous = reg_ack;
  end

  // Decide in the middle of each core cycle which clocks must stay still at
  // its closing edge
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      reset_left = MARGIN_CYCLES;
      if (!open_enable)
        enable_seen = '0;
      for (int t = 0; t < NUM_TILES; t++)
        if (!enable_seen[t])
          dormant[t] = 1'b1;
    end else if (reset_left > 0) begin
      reset_left--;
    end

    for (int t = 0; t < NUM_TILES; t++) begin
      // A disabled channel stops at the next boundary and is collected before the one after
      if (enable_seen[t]) begin
        dormant[t] = 1'b0;
        enabled_until[t] = boundaries;
      end else if (boundaries - enabled_until[t] >= STOP_BOUNDARIES) begin
        dormant[t] = 1'b1;
      end

      channel_still[t] = setup_released && test_mode === 1'b0 && reset_left == 0 && dormant[t];
      trunk_still[t] = channel_still[t] && !open_tiles[t] && access_left[t] == 0;
      if (access_left[t] > 0 && !open_tiles[t])
        access_left[t]--;
      if (trunk_still[t])
        trunk_cycles[t]++;
      if (channel_still[t])
        channel_cycles[t]++;
    end
  end

  // Check every edge of each tile's clocks
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    always @(posedge tile_clock[t]) begin
      if (trunk_still[t]) begin
        trunk_edges[t]++;
        if (trunk_edges[t] == 1)
          fail($sformatf("gates: tile %0d's clock ran at %0.3f ns while its channel was disabled and stopped and no access reached it",
                         t, $realtime));
      end
    end

    always @(posedge channel_clock[t]) begin
      if (channel_still[t]) begin
        channel_edges[t]++;
        if (channel_edges[t] == 1)
          fail($sformatf("gates: tile %0d's channel clock ran at %0.3f ns while its channel was disabled and stopped",
                         t, $realtime));
      end
    end
  end

  // Report the cycles checked in each tile
  final begin
    for (int t = 0; t < NUM_TILES; t++)
      $display("gates: tile %0d, trunk still for %0d cycles (%0d edges), channel still for %0d cycles (%0d edges)",
               t, trunk_cycles[t], trunk_edges[t], channel_cycles[t], channel_edges[t]);
  end

endmodule
