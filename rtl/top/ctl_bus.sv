// Tile control bus

module ctl_bus #(
  parameter int NUM_TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          collect_busy,
  input  logic [NUM_TILES-1:0]          collect_todo,
  input  logic                          collect_req,
  input  logic [2:0]                    collect_tile,
  input  logic [7:0]                    collect_addr,

  input  logic                          feed_busy,
  input  logic                          feed_active,
  input  logic                          feed_req,
  input  logic [2:0]                    feed_tile,
  input  logic [1:0]                    feed_addr,
  input  logic [31:0]                   feed_wdata,
  output logic                          feed_grant,

  input  logic                          host_busy,
  input  logic                          host_active,
  input  logic                          host_req,
  input  logic                          host_we,
  input  logic [2:0]                    host_tile,
  input  logic [7:0]                    host_addr,
  input  logic [31:0]                   host_wdata,
  output logic                          host_grant,

  output logic [NUM_TILES-1:0]          tile_busy,
  output logic [NUM_TILES-1:0]          ctl_sel,
  output logic                          ctl_we,
  output logic                          ctl_mdl,
  output logic [7:0]                    ctl_addr,
  output logic [31:0]                   ctl_wdata,
  input  logic [NUM_TILES-1:0][31:0]    tile_rdata,
  output logic [31:0]                   ctl_rdata
);

  logic                  gate_enable_q;
  logic                  clk_bus;
  logic [2:0]            pick_tile;
  logic                  pick_valid;
  logic                  pick_we;
  logic                  pick_mdl;
  logic [7:0]            pick_addr;
  logic [31:0]           pick_wdata;
  logic [31:0]           rdata_any;

  // Register the gate enable. Every requester is busy in the cycle before
  // it requests, so its busy level opens the gate in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= collect_busy | feed_busy | host_busy | (|ctl_sel);
    end
  end

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_bus)
  );

  // Pick the collector, then the feeder, then the host
  assign feed_grant = feed_req & ~collect_req;
  assign host_grant = host_req & ~collect_req & ~feed_req;

  always_comb begin
    pick_valid = 1'b1;
    pick_tile = collect_tile;
    pick_we = 1'b0;
    pick_mdl = 1'b0;
    pick_addr = collect_addr;
    pick_wdata = ctl_wdata;
    if (collect_req) begin
      pick_tile = collect_tile;
    end else if (feed_req) begin
      pick_tile = feed_tile;
      pick_we = 1'b1;
      pick_mdl = 1'b1;
      pick_addr = {6'd0, feed_addr};
      pick_wdata = feed_wdata;
    end else if (host_req) begin
      pick_tile = host_tile;
      pick_we = host_we;
      pick_addr = host_addr;
      pick_wdata = host_wdata;
    end else begin
      pick_valid = 1'b0;
    end
  end

  // Flag the tiles that an access may reach at the pins in the next two
  // cycles. Each requester names its tile at least two cycles ahead: the
  // collector from its list of channels to read, the feeder from its first
  // macro cycle, the host from the cycle in which its access starts.
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_busy[t] = collect_todo[t] | (feed_active & (feed_tile == 3'(t))) | (host_active & (host_tile == 3'(t)));
    end
  end

  // Register the bus for the tile pins
  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      ctl_sel <= '0;
      ctl_we <= 1'b0;
      ctl_mdl <= 1'b0;
      ctl_addr <= '0;
      ctl_wdata <= '0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        ctl_sel[t] <= pick_valid & (pick_tile == 3'(t));
      end
      ctl_we <= pick_we;
      ctl_mdl <= pick_mdl;
      ctl_addr <= pick_addr;
      ctl_wdata <= pick_wdata;
    end
  end

  // Collect the read data of all tiles
  always_comb begin
    rdata_any = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      rdata_any = rdata_any | tile_rdata[t];
    end
  end

  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else begin
      ctl_rdata <= rdata_any;
    end
  end

endmodule
