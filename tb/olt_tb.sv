// Hollandite-OLT top-level testbench

`timescale 1ns/1ps

module olt_tb;

  import olt_bench_pkg::*;

  localparam int NUM_TILES          = 5;
  localparam int SCAN_CHAINS        = 2 * NUM_TILES + 3;
  localparam int STIM_DEPTH         = 1 << 21;
  localparam int SETUP_RESET_CYCLES = 10;
  localparam int DRAIN_CYCLES       = 50000;
  localparam int QUIET_CYCLES       = 2000;
  localparam int STALL_CYCLES       = 200000;
  localparam int PROGRESS_CYCLES    = 100000;

  // Stimulus line: 12 register reset, 11 core reset, 10 dump_ready, 9 epoch_tick, 8 smp_valid, 7:4 smp_i, 3:0 smp_q
  localparam logic [15:0] STIM_IDLE  = 16'h0400;
  localparam logic [15:0] STIM_EMPTY = 16'hE000;

  // Run
  string  test_name;
  real    core_period_ns = 7.142;
  real    reg_period_ns = 20.0;
  real    reg_phase_ns = 1.001;
  logic   case_ready = 1'b0;
  logic   setup_released = 1'b0;
  logic   stim_done = 1'b0;
  int     stim_count = 0;
  int     op_count = 0;
  int     expect_count = 0;
  int     traffic_cycle = -1;
  int     ready_low_cycles = 0;
  longint core_cycle = 0;

  logic [15:0] stim [0:STIM_DEPTH-1];
  logic [32:0] lengths [0:3];

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic setup_reset = 1'b0;
  logic power_up_bypass = 1'b1;
  logic bypass_over = 1'b0;
  int   reset_edges = 0;
  int   bypassed_edges = 0;
  logic stim_core_reset = 1'b0;
  logic stim_reg_reset = 1'b0;
  logic host_core_reset;
  logic host_reg_reset;
  logic rst_core_n;
  logic rst_reg_n;

  assign rst_core_n = !(setup_reset || stim_core_reset || host_core_reset === 1'b1);
  assign rst_reg_n = !(setup_reset || stim_reg_reset || host_reg_reset === 1'b1);

  // Sample port and dump stream
  logic [3:0]  smp_i = '0;
  logic [3:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        epoch_tick = 1'b0;
  logic        dump_ready = 1'b1;
  logic [31:0] dump_data;
  logic        dump_valid;
  logic        dump_last;

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic [SCAN_CHAINS-1:0] scan_out;

  // Bench results
  logic        setup_done;
  logic        host_done;
  logic        all_arrived;
  int          ops_finished;
  int          interval_writes;
  logic [16:0] interval_value;
  int          ack_cycles_max;
  int          guard_ticks_read;
  int          drop_count_read;
  int          underrun_read;
  int          words_received;
  int          mismatches;
  int          boundaries;
  int          guard_ticks;
  int          records;
  int          epochs_with_records;
  longint      epoch_cycles_max;
  longint      held_epoch_cycles_max;

  olt_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .epoch_tick (epoch_tick),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .dump_data  (dump_data),
    .dump_valid (dump_valid),
    .dump_last  (dump_last),
    .dump_ready (dump_ready),
    .scan_en    (1'b0),
    .test_mode  (power_up_bypass),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  reg_host host (
    .clk_reg          (clk_reg),
    .clk_core         (clk_core),
    .rst_reg_n        (rst_reg_n),
    .rst_core_n       (rst_core_n),
    .case_ready       (case_ready),
    .setup_released   (setup_released),
    .op_count         (op_count),
    .traffic_cycle    (traffic_cycle),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .host_reg_reset   (host_reg_reset),
    .host_core_reset  (host_core_reset),
    .setup_done       (setup_done),
    .host_done        (host_done),
    .ops_finished     (ops_finished),
    .interval_writes  (interval_writes),
    .interval_value   (interval_value),
    .ack_cycles_max   (ack_cycles_max),
    .guard_ticks_read (guard_ticks_read),
    .drop_count_read  (drop_count_read),
    .underrun_read    (underrun_read)
  );

  dump_monitor monitor (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .case_ready     (case_ready),
    .setup_released (setup_released),
    .expect_count   (expect_count),
    .dump_data      (dump_data),
    .dump_valid     (dump_valid),
    .dump_last      (dump_last),
    .dump_ready     (dump_ready),
    .words_received (words_received),
    .mismatches     (mismatches),
    .all_arrived    (all_arrived)
  );

  epoch_tracker tracker (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .setup_released        (setup_released),
    .smp_valid             (smp_valid),
    .epoch_tick            (epoch_tick),
    .dump_data             (dump_data),
    .dump_valid            (dump_valid),
    .dump_last             (dump_last),
    .dump_ready            (dump_ready),
    .interval_writes       (interval_writes),
    .interval_value        (interval_value),
    .boundaries            (boundaries),
    .guard_ticks           (guard_ticks),
    .records               (records),
    .epochs_with_records   (epochs_with_records),
    .epoch_cycles_max      (epoch_cycles_max),
    .held_epoch_cycles_max (held_epoch_cycles_max)
  );

  // Give each run its own clk_reg phase, on an odd picosecond so that no clk_reg edge meets a drive point
  function automatic int phase_ps(input string name);
    int hash;
    hash = 7;
    for (int i = 0; i < name.len(); i++)
      hash = (hash * 31 + int'(name[i])) % 100003;
    return 1001 + 2 * (hash % 9000);
  endfunction

  task automatic load_case(output bit ok);
    string path;
    ok = 1'b0;
    if (test_name == "") begin
      fail("no run named, give +test=NAME");
      return;
    end

    // Counts
    path = case_file("length.hex");
    if (!file_present(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < 4; i++)
      lengths[i] = {1'b1, 32'h0};
    $readmemh(path, lengths);
    if (lengths[0][32] !== 1'b0 || lengths[1][32] !== 1'b0 || lengths[2][32] !== 1'b0 || lengths[3][32] !== 1'b1) begin
      fail({path, " must hold exactly three words"});
      return;
    end
    if (lengths[0] >= 33'(STIM_DEPTH)) begin
      fail($sformatf("%s gives %0d stimulus lines, the bench takes up to %0d", path, lengths[0], STIM_DEPTH - 1));
      return;
    end
    stim_count = int'(lengths[0][31:0]);
    op_count = int'(lengths[1][31:0]);
    expect_count = int'(lengths[2][31:0]);

    // Stimulus
    path = case_file("stim.hex");
    if (!file_present(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = STIM_EMPTY;
    $readmemh(path, stim);
    for (int i = 0; i < stim_count; i++)
      if (stim[i][15:13] !== 3'b000) begin
        fail($sformatf("%s holds fewer than the %0d lines of length.hex, or line %0d is wider than 13 bits", path, stim_count, i));
        return;
      end
    if (stim[stim_count] !== STIM_EMPTY) begin
      fail($sformatf("%s holds more than the %0d lines of length.hex", path, stim_count));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic apply_line(input logic [15:0] line);
    stim_reg_reset = line[12];
    stim_core_reset = line[11];
    dump_ready = line[10];
    epoch_tick = line[9];
    smp_valid = line[8];
    smp_i = line[7:4];
    smp_q = line[3:0];
    if (!line[10])
      ready_low_cycles++;
  endtask

  task automatic print_figures();
    $display("FIGURE records %0d", records);
    $display("FIGURE words %0d", words_received);
    $display("FIGURE epochs %0d", boundaries);
    $display("FIGURE epochs_with_records %0d", epochs_with_records);
    $display("FIGURE guard_ticks %0d", guard_ticks);
    $display("FIGURE ready_low_cycles %0d", ready_low_cycles);
    $display("FIGURE host_ops %0d", ops_finished);
    $display("FIGURE ack_cycles_max %0d", ack_cycles_max);
    if (drop_count_read >= 0)
      $display("FIGURE dropped %0d", drop_count_read);
    if (guard_ticks_read >= 0)
      $display("FIGURE guard_ticks_read %0d", guard_ticks_read);
    if (underrun_read >= 0)
      $display("FIGURE underrun_mask %0d", underrun_read);
    if (held_epoch_cycles_max >= 0)
      $display("epoch: at most %0d cycles from a tag to its last record word with dump_ready high", held_epoch_cycles_max);
    $display("resets: %0d reset edges after the setup assertion, %0d of them with test_mode high", reset_edges, bypassed_edges);
  endtask

  task automatic finish_run();
    if (case_ready)
      print_figures();

    // Throughput figure of the workload
    if (case_ready && test_name == "workload") begin
      if (epoch_cycles_max < 0) begin
        fail("no epoch produced records, so epoch_cycles can't be measured", 1'b1);
      end else begin
        $display("FIGURE epoch_cycles %0d", epoch_cycles_max);
        if (epoch_cycles_max > EPOCH_TIME_LIMIT)
          fail($sformatf("epoch_cycles %0d exceeds the limit of %0d", epoch_cycles_max, EPOCH_TIME_LIMIT), 1'b1);
      end
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, the first is reported above", failures);
    $finish;
  endtask

  always @(posedge clk_core)
    core_cycle++;

  // Check that every reset edge after the setup assertion goes through the
  // synchronizers, so that the reset runs test the functional reset path
  always @(rst_core_n, rst_reg_n) begin
    if (bypass_over) begin
      reset_edges++;
      if (power_up_bypass !== 1'b0) begin
        bypassed_edges++;
        fail($sformatf("reset edge at %0.3f ns (rst_core_n %b, rst_reg_n %b) with test_mode high",
                       $realtime, rst_core_n, rst_reg_n), bypassed_edges == 1);
      end
    end
  end

  initial begin : run
    bit ok;
    int reg_phase;

    test_name = run_name();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.142;
    if (!$value$plusargs("reg_phase_ps=%d", reg_phase))
      reg_phase = phase_ps(test_name);
    reg_phase_ns = real'(reg_phase) / 1000.0;
    $display("olt_tb: run %s, clk_core %0.3f ns, clk_reg %0.3f ns delayed %0.3f ns",
             test_name, core_period_ns, reg_period_ns, reg_phase_ns);

    // Reset every flop before the first clock edge. Test mode takes the
    // resets straight from the ports, so the reset seen inside falls even
    // where its synchronizer started low, and no clocked check ever meets
    // the state from before the reset.
    #0.5;
    setup_reset = 1'b1;
    #0.5;
    power_up_bypass = 1'b0;
    bypass_over = 1'b1;

    // Start both clocks
    fork
      forever #(core_period_ns / 2.0) clk_core = !clk_core;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) clk_reg = !clk_reg;
      end
    join_none

    load_case(ok);
    if (!ok)
      finish_run();
    $display("olt_tb: %0d stimulus lines, %0d host operations, %0d expected words", stim_count, op_count, expect_count);
    case_ready = 1'b1;

    // Hold both domains in reset together
    repeat (SETUP_RESET_CYCLES) @(posedge clk_reg);
    #0.001;
    setup_reset = 1'b0;
    setup_released = 1'b1;
    $display("setup: resets released at %0.3f ns", $realtime);

    wait (stim_done);
    $display("traffic: %0d lines done at core cycle %0d", stim_count, core_cycle);

    // Drain the ring and the host list
    for (int n = 0; !(all_arrived && host_done) && n < DRAIN_CYCLES; n++)
      @(posedge clk_core);
    if (!all_arrived)
      fail($sformatf("missing dump words: %0d of %0d arrived within %0d cycles after the traffic",
                     words_received, expect_count, DRAIN_CYCLES), 1'b1);
    if (!host_done)
      fail($sformatf("host operations unfinished: %0d of %0d done %0d cycles after the traffic",
                     ops_finished, op_count - 1, DRAIN_CYCLES), 1'b1);

    // See that no further word comes
    repeat (QUIET_CYCLES) @(posedge clk_core);
    finish_run();
  end

  initial begin : traffic
    wait (setup_released && setup_done);
    forever begin
      @(posedge clk_core);
      #0.001;
      traffic_cycle++;
      if (traffic_cycle == 0)
        $display("traffic: starts at core cycle %0d", core_cycle);
      if (traffic_cycle > 0 && traffic_cycle % PROGRESS_CYCLES == 0)
        $display("traffic: cycle %0d, %0d words, %0d host operations", traffic_cycle, words_received, ops_finished);
      if (traffic_cycle < stim_count) begin
        apply_line(stim[traffic_cycle]);
      end else begin
        apply_line(STIM_IDLE);
        stim_done = 1'b1;
      end
    end
  end

  // End a run that stops making progress
  initial begin : watchdog
    longint last_change;
    longint marker;
    longint last_marker;
    int     limit;
    last_change = 0;
    last_marker = -1;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = STALL_CYCLES;
    wait (case_ready);
    forever begin
      @(posedge clk_core);
      marker = longint'(traffic_cycle) + longint'(ops_finished) + longint'(words_received);
      if (marker != last_marker) begin
        last_marker = marker;
        last_change = core_cycle;
      end else if (core_cycle - last_change > limit) begin
        fail($sformatf("watchdog: no progress for %0d core cycles", limit), 1'b1);
        finish_run();
      end
    end
  end

endmodule
