// Known outputs of the top netlist after reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_TILES = 5;
  localparam int CHAINS = 2 * NUM_TILES + 3;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 20;
  localparam int ACK_LIMIT = 200;
  localparam int TRAFFIC_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic checking = 1'b0;

  logic [3:0]  smp_i = '0;
  logic [3:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        epoch_tick = 1'b0;
  logic        dump_ready = 1'b1;
  logic [31:0] dump_data;
  logic        dump_valid;
  logic        dump_last;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [CHAINS-1:0] scan_out;

  int unknown_core = 0;
  int unknown_reg = 0;
  int samples = 0;
  int failures = 0;

  // Clocks at their functional periods, clk_reg on an odd phase
  always #3.571 clk_core = !clk_core;
  initial begin
    #3.001;
    forever #10 clk_reg = !clk_reg;
  end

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
    .test_mode  (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 20)
      $display("reset_x: FAIL %s", reason);
  endfunction

  // Sample the outputs of each domain at the falling edge once the resets are released
  always @(negedge clk_reg)
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) begin
        unknown_reg++;
        fail($sformatf("reg_ack is %b at %0.3f ns", reg_ack, $realtime));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        unknown_reg++;
        fail($sformatf("reg_rdata is %h with reg_ack high at %0.3f ns", reg_rdata, $realtime));
      end
    end

  always @(negedge clk_core)
    if (checking) begin
      samples++;
      if ($isunknown({dump_valid, dump_last})) begin
        unknown_core++;
        fail($sformatf("dump_valid %b, dump_last %b at %0.3f ns", dump_valid, dump_last, $realtime));
      end else if (dump_valid && $isunknown(dump_data)) begin
        unknown_core++;
        fail($sformatf("dump_data is %h with dump_valid high at %0.3f ns", dump_data, $realtime));
      end
    end

  // One access through the four-phase handshake
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    #1;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h within %0d cycles", address, ACK_LIMIT));
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
  endtask

  initial begin : run
    logic [31:0] data;
    $display("reset_x: every flop starts unknown, both resets asserted");

    // Assert both resets with the clocks running, then release them together
    repeat (RESET_CYCLES) @(posedge clk_reg);
    #1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("reset_x: resets released at %0.3f ns, outputs checked from here", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk_reg);

    // Read the ID, write and read back a channel enable
    access(1'b0, 12'h000, 32'h0, data);
    $display("reset_x: ID reads %h", data);
    if (data !== 32'h4F4C0100 + NUM_TILES)
      fail($sformatf("ID reads %h", data));
    access(1'b1, 12'h001, 32'h1, data);
    access(1'b0, 12'h001, 32'h0, data);
    $display("reset_x: CHAN_ENABLE reads %h", data);
    access(1'b0, 12'h800, 32'h0, data);
    $display("reset_x: CARR_PHASE of tile 0 reads %h", data);

    // Samples with a tick, then idle
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(posedge clk_core);
      #0.5;
      smp_valid = cycle % 2;
      smp_i = cycle[3:0];
      smp_q = cycle[7:4];
      epoch_tick = cycle == TRAFFIC_CYCLES / 2;
    end
    smp_valid = 1'b0;
    repeat (100) @(posedge clk_core);

    $display("FIGURE reset_x_samples %0d", samples);
    $display("FIGURE reset_x_unknown %0d", unknown_core + unknown_reg);
    if (failures == 0) begin
      $display("reset_x: PASS, no unknown output after reset");
    end else begin
      $display("reset_x: FAIL, %0d failed checks", failures);
      $error("reset_x: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
