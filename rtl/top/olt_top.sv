// Hollandite-OLT top level

module olt_top #(
  parameter int NUM_TILES = 5
) (
  input  logic [3:0]               smp_i,
  input  logic [3:0]               smp_q,
  input  logic                     smp_valid,
  input  logic                     epoch_tick,
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,
  output logic                     reg_ack,
  output logic [31:0]              dump_data,
  output logic                     dump_valid,
  output logic                     dump_last,
  input  logic                     dump_ready,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [2*NUM_TILES+2:0]   scan_in,
  output logic [2*NUM_TILES+2:0]   scan_out
);

  localparam int HOLD_CYCLES = 6;

  logic                            test_enable;
  logic                            core_rst_n;
  logic                            reg_rst_n;

  logic [NUM_TILES-1:0][3:0]       tile_smp_i;
  logic [NUM_TILES-1:0][3:0]       tile_smp_q;
  logic [NUM_TILES-1:0]            tile_smp_valid;
  logic [NUM_TILES-1:0]            tile_smp_epoch;
  logic [NUM_TILES-1:0]            tile_epoch_run;
  logic [NUM_TILES-1:0]            tile_epoch_start;
  logic [NUM_TILES-1:0]            tile_epoch_load;
  logic [NUM_TILES-1:0]            ctl_sel;
  logic                            ctl_we;
  logic                            ctl_mdl;
  logic [7:0]                      ctl_addr;
  logic [31:0]                     ctl_wdata;
  logic [NUM_TILES-1:0][31:0]      tile_rdata;
  logic [NUM_TILES-1:0]            tile_busy;
  logic [NUM_TILES-1:0]            tile_need;
  logic [NUM_TILES-1:0][2:0]       tile_hold_q;
  logic [NUM_TILES-1:0]            tile_enable_q;

  logic                            boundary;
  logic                            guard_tick;
  logic [NUM_TILES-1:0]            underrun_set;
  logic [NUM_TILES-1:0]            shadow_taken;
  logic [NUM_TILES-1:0]            chan_running;
  logic [NUM_TILES-1:0]            chan_live;
  logic [31:0]                     epoch_count;
  logic [NUM_TILES-1:0]            done_ran;
  logic [NUM_TILES-1:0]            done_first;
  logic [NUM_TILES-1:0]            done_underrun;
  logic [31:0]                     done_epoch;
  logic [17:0]                     done_length;

  logic [NUM_TILES-1:0]            chan_enable;
  logic [16:0]                     interval;
  logic [NUM_TILES-1:0][5:0]       write_pointer;
  logic [NUM_TILES-1:0][5:0]       read_pointer;
  logic [NUM_TILES-1:0]            shadow_loaded;

  logic                            feed_busy;
  logic                            feed_active;
  logic                            feed_req;
  logic [2:0]                      feed_tile;
  logic [1:0]                      feed_addr;
  logic [31:0]                     feed_wdata;
  logic                            feed_grant;
  logic                            mem_req;
  logic                            mem_we;
  logic                            mem_code;
  logic [7:0]                      mem_addr;
  logic                            mem_half;
  logic [31:0]                     mem_wdata;
  logic                            mem_done;
  logic [31:0]                     mem_rdata;

  logic                            collect_busy;
  logic [NUM_TILES-1:0]            collect_todo;
  logic                            collect_req;
  logic [2:0]                      collect_tile;
  logic [7:0]                      collect_addr;
  logic [27:0]                     collect_rdata;
  logic                            job_valid;
  logic [2:0]                      job_chan;
  logic                            job_first;
  logic [10:0]                     job_tag;
  logic [27:0]                     job_ia;
  logic [27:0]                     job_qa;
  logic [27:0]                     job_ib;
  logic [27:0]                     job_qb;
  logic                            job_taken;
  logic                            cordic_busy;
  logic                            result_valid;
  logic [15:0]                     result_pa;
  logic [15:0]                     result_pb;
  logic [31:0]                     result_unwrapped;
  logic [10:0]                     result_tag;
  logic                            result_taken;
  logic                            ring_write;
  logic [9:0]                      ring_addr;
  logic [31:0]                     ring_data;
  logic                            ring_commit;
  logic [10:0]                     ring_sent;
  logic [10:0]                     ring_level;
  logic                            drop_pulse;

  logic                            req_level;
  logic                            port_alive;
  logic                            core_alive;
  logic                            held_we;
  logic [11:0]                     held_addr;
  logic [31:0]                     held_wdata;
  logic                            ack_level;
  logic                            busy_level;
  logic [31:0]                     held_rdata;
  logic                            acc_start;
  logic                            acc_done;
  logic [31:0]                     acc_rdata;
  logic [2:0]                      unused_scan_in;

  // Open every clock gate in test
  assign test_enable = test_mode | scan_en;

  // Synchronize the resets
  olt_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  olt_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Feed samples and epochs
  smp_feeder #(
    .NUM_TILES (NUM_TILES)
  ) u_smp_feeder (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .epoch_tick       (epoch_tick),
    .chan_enable      (chan_enable),
    .interval         (interval),
    .shadow_loaded    (shadow_loaded),
    .chan_live        (chan_live),
    .tile_smp_i       (tile_smp_i),
    .tile_smp_q       (tile_smp_q),
    .tile_smp_valid   (tile_smp_valid),
    .tile_smp_epoch   (tile_smp_epoch),
    .tile_epoch_run   (tile_epoch_run),
    .tile_epoch_start (tile_epoch_start),
    .tile_epoch_load  (tile_epoch_load),
    .boundary         (boundary),
    .guard_tick       (guard_tick),
    .underrun_set     (underrun_set),
    .shadow_taken     (shadow_taken),
    .chan_running     (chan_running),
    .epoch_count      (epoch_count),
    .done_ran         (done_ran),
    .done_first       (done_first),
    .done_underrun    (done_underrun),
    .done_epoch       (done_epoch),
    .done_length      (done_length)
  );

  // Feed model words
  mdl_feeder #(
    .NUM_TILES (NUM_TILES)
  ) u_mdl_feeder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .chan_enable   (chan_enable),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .shadow_loaded (shadow_loaded),
    .shadow_taken  (shadow_taken),
    .feed_busy     (feed_busy),
    .feed_active   (feed_active),
    .feed_req      (feed_req),
    .feed_tile     (feed_tile),
    .feed_addr     (feed_addr),
    .feed_wdata    (feed_wdata),
    .feed_grant    (feed_grant),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_code      (mem_code),
    .mem_addr      (mem_addr),
    .mem_half      (mem_half),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata)
  );

  // Collect snapshots into records
  dump_collector #(
    .NUM_TILES (NUM_TILES)
  ) u_dump_collector (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .boundary         (boundary),
    .done_ran         (done_ran),
    .done_first       (done_first),
    .done_underrun    (done_underrun),
    .done_epoch       (done_epoch),
    .done_length      (done_length),
    .collect_busy     (collect_busy),
    .collect_todo     (collect_todo),
    .collect_req      (collect_req),
    .collect_tile     (collect_tile),
    .collect_addr     (collect_addr),
    .collect_rdata    (collect_rdata),
    .job_valid        (job_valid),
    .job_chan         (job_chan),
    .job_first        (job_first),
    .job_tag          (job_tag),
    .job_ia           (job_ia),
    .job_qa           (job_qa),
    .job_ib           (job_ib),
    .job_qb           (job_qb),
    .job_taken        (job_taken),
    .cordic_busy      (cordic_busy),
    .result_valid     (result_valid),
    .result_pa        (result_pa),
    .result_pb        (result_pb),
    .result_unwrapped (result_unwrapped),
    .result_tag       (result_tag),
    .result_taken     (result_taken),
    .ring_write       (ring_write),
    .ring_addr        (ring_addr),
    .ring_data        (ring_data),
    .ring_commit      (ring_commit),
    .ring_sent        (ring_sent),
    .drop_pulse       (drop_pulse)
  );

  cordic_unwrap #(
    .NUM_TILES (NUM_TILES)
  ) u_cordic_unwrap (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .job_valid        (job_valid),
    .job_chan         (job_chan),
    .job_first        (job_first),
    .job_tag          (job_tag),
    .job_ia           (job_ia),
    .job_qa           (job_qa),
    .job_ib           (job_ib),
    .job_qb           (job_qb),
    .job_taken        (job_taken),
    .busy             (cordic_busy),
    .result_valid     (result_valid),
    .result_pa        (result_pa),
    .result_pb        (result_pb),
    .result_unwrapped (result_unwrapped),
    .result_tag       (result_tag),
    .result_taken     (result_taken)
  );

  dump_ring u_dump_ring (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .collect_busy (collect_busy),
    .write        (ring_write),
    .write_addr   (ring_addr),
    .write_data   (ring_data),
    .commit       (ring_commit),
    .sent_pointer (ring_sent),
    .ring_level   (ring_level),
    .dump_data    (dump_data),
    .dump_valid   (dump_valid),
    .dump_last    (dump_last),
    .dump_ready   (dump_ready)
  );

  // Take register accesses into the core
  reg_port u_reg_port (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .test_enable  (test_enable),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .req_level    (req_level),
    .port_alive   (port_alive),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_level    (ack_level),
    .busy_level   (busy_level),
    .core_alive   (core_alive),
    .core_rdata   (held_rdata)
  );

  reg_bridge u_reg_bridge (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .req_level   (req_level),
    .port_alive  (port_alive),
    .ack_level   (ack_level),
    .busy_level  (busy_level),
    .core_alive  (core_alive),
    .read_data   (held_rdata),
    .acc_start   (acc_start),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata)
  );

  reg_block #(
    .NUM_TILES (NUM_TILES)
  ) u_reg_block (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .host_busy     (busy_level),
    .acc_start     (acc_start),
    .acc_we        (held_we),
    .acc_addr      (held_addr),
    .acc_wdata     (held_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .chan_enable   (chan_enable),
    .interval      (interval),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .chan_running  (chan_running),
    .epoch_count   (epoch_count),
    .ring_level    (ring_level),
    .guard_tick    (guard_tick),
    .drop_pulse    (drop_pulse),
    .underrun_set  (underrun_set),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_code      (mem_code),
    .mem_addr      (mem_addr),
    .mem_half      (mem_half),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata),
    .collect_busy  (collect_busy),
    .collect_todo  (collect_todo),
    .collect_req   (collect_req),
    .collect_tile  (collect_tile),
    .collect_addr  (collect_addr),
    .feed_busy     (feed_busy),
    .feed_active   (feed_active),
    .feed_req      (feed_req),
    .feed_tile     (feed_tile),
    .feed_addr     (feed_addr),
    .feed_wdata    (feed_wdata),
    .feed_grant    (feed_grant),
    .collect_rdata (collect_rdata),
    .tile_busy     (tile_busy),
    .ctl_sel       (ctl_sel),
    .ctl_we        (ctl_we),
    .ctl_mdl       (ctl_mdl),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .tile_rdata    (tile_rdata)
  );

  // Need a tile's clock while its channel listens or an access to it is on
  // its way
  assign tile_need = chan_live | tile_busy;

  // Keep each tile's gate open for HOLD_CYCLES after its last need. A read
  // at the pins in cycle c needs the edges up to the end of c + 2, a stop
  // tag in cycle t those up to the end of t + 3. The spare cycles let the
  // tile's own registers go idle before the trunk stops. Reset opens the
  // gates, so that the tiles also see their reset on running edges.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_hold_q <= {NUM_TILES{3'(HOLD_CYCLES)}};
      tile_enable_q <= '1;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        tile_enable_q[t] <= tile_need[t] | (tile_hold_q[t] != 3'd0);
        if (tile_need[t]) begin
          tile_hold_q[t] <= 3'(HOLD_CYCLES);
        end else if (tile_hold_q[t] != 3'd0) begin
          tile_hold_q[t] <= tile_hold_q[t] - 3'd1;
        end
      end
    end
  end

  // Instantiate the tiles, each behind a clock gate on the trunk
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    logic clk_tile;

    olt_clock_gate u_tile_gate (
      .clk         (clk_core),
      .enable      (tile_enable_q[t]),
      .test_enable (test_enable),
      .gated_clk   (clk_tile)
    );

    olt_tile u_tile (
      .clk_core    (clk_tile),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in[2*t+1:2*t]),
      .scan_out    (scan_out[2*t+1:2*t]),
      .smp_i       (tile_smp_i[t]),
      .smp_q       (tile_smp_q[t]),
      .smp_valid   (tile_smp_valid[t]),
      .smp_epoch   (tile_smp_epoch[t]),
      .epoch_run   (tile_epoch_run[t]),
      .epoch_start (tile_epoch_start[t]),
      .epoch_load  (tile_epoch_load[t]),
      .ctl_sel     (ctl_sel[t]),
      .ctl_we      (ctl_we),
      .ctl_mdl     (ctl_mdl),
      .ctl_addr    (ctl_addr),
      .ctl_wdata   (ctl_wdata),
      .ctl_rdata   (tile_rdata[t])
    );

    // Check that the gate is open from the cycle before an access stands at
    // the pins until its read data has gone back to 0, and from the cycle
    // before a tag until the tile has loaded its snapshot. Each is checked at
    // its last cycle, so no past value reaches back into reset.
    a_gate_around_access : assert property (
      @(posedge clk_core) disable iff (!core_rst_n)
      $past(core_rst_n, 3) && $past(ctl_sel[t], 2) |-> $past(tile_enable_q[t], 3) && $past(tile_enable_q[t], 2) && $past(tile_enable_q[t]) && tile_enable_q[t]
    );
    a_gate_around_tag : assert property (
      @(posedge clk_core) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(tile_smp_epoch[t], 3) |-> $past(tile_enable_q[t], 4) && $past(tile_enable_q[t], 3) && $past(tile_enable_q[t], 2) && $past(tile_enable_q[t]) && tile_enable_q[t]
    );
  end

  // Tie off the top's chains until scan insertion
  assign unused_scan_in = scan_in[2*NUM_TILES+2:2*NUM_TILES];
  assign scan_out[2*NUM_TILES+2:2*NUM_TILES] = '0;

endmodule
