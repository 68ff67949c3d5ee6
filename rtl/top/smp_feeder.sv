// Sample feeder and epoch decision

module smp_feeder #(
  parameter int NUM_TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [3:0]                    smp_i,
  input  logic [3:0]                    smp_q,
  input  logic                          smp_valid,
  input  logic                          epoch_tick,

  input  logic [NUM_TILES-1:0]          chan_enable,
  input  logic [16:0]                   interval,
  input  logic [NUM_TILES-1:0]          shadow_loaded,
  output logic [NUM_TILES-1:0]          chan_live,

  output logic [NUM_TILES-1:0][3:0]     tile_smp_i,
  output logic [NUM_TILES-1:0][3:0]     tile_smp_q,
  output logic [NUM_TILES-1:0]          tile_smp_valid,
  output logic [NUM_TILES-1:0]          tile_smp_epoch,
  output logic [NUM_TILES-1:0]          tile_epoch_run,
  output logic [NUM_TILES-1:0]          tile_epoch_start,
  output logic [NUM_TILES-1:0]          tile_epoch_load,

  output logic                          boundary,
  output logic                          guard_tick,
  output logic [NUM_TILES-1:0]          underrun_set,
  output logic [NUM_TILES-1:0]          shadow_taken,
  output logic [NUM_TILES-1:0]          chan_running,
  output logic [31:0]                   epoch_count,

  output logic [NUM_TILES-1:0]          done_ran,
  output logic [NUM_TILES-1:0]          done_first,
  output logic [NUM_TILES-1:0]          done_underrun,
  output logic [31:0]                   done_epoch,
  output logic [17:0]                   done_length
);

  localparam int GUARD_CYCLES = 1400;

  logic [3:0]            port_i;
  logic [3:0]            port_q;
  logic                  port_valid;
  logic                  tick_port;
  logic                  tick_far;
  logic                  state_enable_q;
  logic                  listen_q;
  logic [NUM_TILES-1:0]  feed_enable_q;
  logic                  clk_state;
  logic                  clk_listen;

  logic [17:0]           index_next_q;
  logic [17:0]           length_q;
  logic [10:0]           guard_left_q;
  logic                  tick_pending_q;
  logic [31:0]           epoch_count_q;
  logic [NUM_TILES-1:0]  running_q;
  logic [NUM_TILES-1:0]  first_q;
  logic [NUM_TILES-1:0]  underrun_q;

  logic                  marked;
  logic                  reached;
  logic                  guard_open;
  logic                  make_boundary;
  logic                  make_restart;
  logic [NUM_TILES-1:0]  decide_run;
  logic [NUM_TILES-1:0]  decide_start;
  logic [NUM_TILES-1:0]  decide_load;
  logic [NUM_TILES-1:0]  decide_underrun;
  logic [NUM_TILES-1:0]  live;

  // Register the sample port. The count needs the valid bit in every cycle,
  // the sample bits load only while some channel listens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_listen or negedge rst_n) begin
    if (!rst_n) begin
      port_i <= '0;
      port_q <= '0;
    end else begin
      port_i <= smp_i;
      port_q <= smp_q;
    end
  end

  // Register the tick at the east edge and again after the die crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_port <= 1'b0;
      tick_far <= 1'b0;
    end else begin
      tick_port <= epoch_tick;
      tick_far <= tick_port;
    end
  end

  // Find the channels that take samples and tags: enabled, running, or
  // decided to run at a boundary now
  assign live = chan_enable | running_q | decide_run;
  assign chan_live = live;

  // Register the gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable_q <= 1'b0;
      listen_q <= 1'b0;
      feed_enable_q <= '0;
    end else begin
      state_enable_q <= smp_valid | port_valid | tick_port | (guard_left_q > 11'd1);
      listen_q <= |live;
      feed_enable_q <= {NUM_TILES{smp_valid | port_valid}} & live;
    end
  end

  olt_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_state)
  );

  olt_clock_gate u_gate_listen (
    .clk         (clk),
    .enable      (listen_q),
    .test_enable (test_enable),
    .gated_clk   (clk_listen)
  );

  // Decide the boundary
  assign marked = port_valid & (tick_far | tick_pending_q);
  assign reached = port_valid & (index_next_q >= {1'b0, interval});
  assign guard_open = (guard_left_q == 11'd0);
  assign make_boundary = guard_open & (marked | reached);
  assign make_restart = marked & ~guard_open;

  // Decide every channel in every cycle, from the state of the cycle
  // before, so that a boundary only selects the result. The decisions stay
  // 0 while no channel listens, because each needs the enable bit.
  always_ff @(posedge clk_listen or negedge rst_n) begin
    if (!rst_n) begin
      decide_run <= '0;
      decide_start <= '0;
      decide_load <= '0;
      decide_underrun <= '0;
    end else begin
      decide_run <= chan_enable & (running_q | shadow_loaded);
      decide_start <= chan_enable & ~running_q & shadow_loaded;
      decide_load <= chan_enable & shadow_loaded;
      decide_underrun <= chan_enable & running_q & ~shadow_loaded;
    end
  end

  // Count samples, as the index the next sample would get
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      index_next_q <= 18'd1;
      length_q <= '0;
      tick_pending_q <= 1'b0;
    end else begin
      if (port_valid) begin
        tick_pending_q <= 1'b0;
        if (make_boundary | make_restart) begin
          index_next_q <= 18'd1;
        end else begin
          index_next_q <= index_next_q + 18'd1;
        end
        if (make_boundary) begin
          length_q <= 18'd1;
        end else begin
          length_q <= length_q + 18'd1;
        end
      end else if (tick_far) begin
        tick_pending_q <= 1'b1;
      end
    end
  end

  // Close the guard after a boundary
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      guard_left_q <= '0;
    end else if (make_boundary) begin
      guard_left_q <= 11'(GUARD_CYCLES - 1);
    end else if (!guard_open) begin
      guard_left_q <= guard_left_q - 11'd1;
    end
  end

  // Start the new epoch and keep the one that ends
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= '0;
      first_q <= '0;
      underrun_q <= '0;
      done_ran <= '0;
      done_first <= '0;
      done_underrun <= '0;
      done_epoch <= '0;
      done_length <= '0;
    end else if (make_boundary) begin
      running_q <= decide_run;
      first_q <= decide_start;
      underrun_q <= decide_underrun;
      done_ran <= running_q;
      done_first <= first_q;
      done_underrun <= underrun_q;
      done_epoch <= epoch_count_q;
      done_length <= length_q;
    end
  end

  // Count the epoch a cycle after the boundary, which the guard allows
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count_q <= '0;
    end else if (boundary) begin
      epoch_count_q <= epoch_count_q + 32'd1;
    end
  end

  // Signal the events
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      guard_tick <= 1'b0;
      underrun_set <= '0;
      shadow_taken <= '0;
    end else begin
      boundary <= make_boundary;
      guard_tick <= make_restart;
      underrun_set <= make_boundary ? decide_underrun : '0;
      shadow_taken <= make_boundary ? decide_load : '0;
    end
  end

  // Register the broadcast for each tile on a clock of its own, which runs
  // only while the channel listens. A stopped channel's wires then hold.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_broadcast
    logic clk_feed;

    // Keep one register set per tile, so that each long wire to a tile has
    // a whole cycle. The sets hold equal values and would else be merged.
    (* keep *) logic [3:0] broadcast_i_q;
    (* keep *) logic [3:0] broadcast_q_q;
    (* keep *) logic       broadcast_valid_q;
    (* keep *) logic       broadcast_epoch_q;
    (* keep *) logic       broadcast_run_q;
    (* keep *) logic       broadcast_start_q;
    (* keep *) logic       broadcast_load_q;

    olt_clock_gate u_gate_broadcast (
      .clk         (clk),
      .enable      (feed_enable_q[t]),
      .test_enable (test_enable),
      .gated_clk   (clk_feed)
    );

    // Tag only a channel that listens in this cycle too, so that the next
    // cycle always clears the tag
    always_ff @(posedge clk_feed or negedge rst_n) begin
      if (!rst_n) begin
        broadcast_i_q <= '0;
        broadcast_q_q <= '0;
        broadcast_valid_q <= 1'b0;
        broadcast_epoch_q <= 1'b0;
        broadcast_run_q <= 1'b0;
        broadcast_start_q <= 1'b0;
        broadcast_load_q <= 1'b0;
      end else begin
        broadcast_i_q <= port_i;
        broadcast_q_q <= port_q;
        broadcast_valid_q <= port_valid;
        broadcast_epoch_q <= make_boundary & live[t];
        broadcast_run_q <= make_boundary & decide_run[t];
        broadcast_start_q <= make_boundary & decide_start[t];
        broadcast_load_q <= make_boundary & decide_load[t];
      end
    end

    assign tile_smp_i[t] = broadcast_i_q;
    assign tile_smp_q[t] = broadcast_q_q;
    assign tile_smp_valid[t] = broadcast_valid_q;
    assign tile_smp_epoch[t] = broadcast_epoch_q;
    assign tile_epoch_run[t] = broadcast_run_q;
    assign tile_epoch_start[t] = broadcast_start_q;
    assign tile_epoch_load[t] = broadcast_load_q;
  end

  assign chan_running = running_q;
  assign epoch_count = epoch_count_q;

  // Check that a sample reaches the pins of a listening tile two edges after
  // the port
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_check
    // Written forward from the port, so that a start from any register state
    // gives no false failure before the first sample
    a_sample_two_edges : assert property (
      @(posedge clk) disable iff (!rst_n)
      $past(rst_n, 2) && $past(smp_valid, 2) && $past(listen_q, 2) && $past(live[t], 2) |-> tile_smp_valid[t] && (tile_smp_i[t] == $past(smp_i, 2)) && (tile_smp_q[t] == $past(smp_q, 2))
    );
    a_tag_with_sample : assert property (
      @(posedge clk) disable iff (!rst_n)
      tile_smp_epoch[t] |-> tile_smp_valid[t]
    );
    a_valid_two_edges : assert property (
      @(posedge clk) disable iff (!rst_n)
      port_valid && feed_enable_q[t] |=> tile_smp_valid[t] && tile_smp_epoch[t] == $past(make_boundary && live[t])
    );
  end

endmodule
