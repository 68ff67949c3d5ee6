// Back-to-back host writes at the register unit

`timescale 1ns/1ps

module back_to_back_tb;
  import olt_bench_pkg::*;

  localparam real PERIOD_NS = 7.142;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_sel = 1'b0;
  logic        ctl_we = 1'b0;
  logic [7:0]  ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic [31:0] carrier_phase;
  logic [31:0] code_fraction;
  logic [13:0] code_chip;
  logic [31:0] spacing;

  regs_unit_r12 u_unit (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .ctl_sel       (ctl_sel),
    .ctl_we        (ctl_we),
    .ctl_mdl       (1'b0),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .running       (1'b0),
    .snapshot_word ('0),
    .carrier_phase (carrier_phase),
    .code_fraction (code_fraction),
    .code_chip     (code_chip),
    .spacing       (spacing)
  );

  always #(PERIOD_NS / 2.0) clk_core = !clk_core;

  // Drive the pins from the middle of a cycle, so that the closing edge takes them
  task automatic host_write(input logic [7:0] addr, input logic [31:0] data);
    ctl_sel = 1'b1;
    ctl_we = 1'b1;
    ctl_addr = addr;
    ctl_wdata = data;
    @(negedge clk_core);
  endtask

  task automatic idle(input int count);
    ctl_sel = 1'b0;
    ctl_we = 1'b0;
    repeat (count) @(negedge clk_core);
  endtask

  task automatic expect_word(input string name, input logic [31:0] value, input logic [31:0] wanted);
    if (value !== wanted)
      fail($sformatf("unit: %s holds %h, not the %h written", name, value, wanted));
  endtask

  initial begin
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    idle(4);

    // Write with a free cycle between, which the watcher lets pass
    $display("back_to_back: writing carrier phase and code fraction one cycle apart");
    host_write(8'h00, 32'h1234_5678);
    idle(1);
    host_write(8'h01, 32'h0000_0ABC);
    idle(4);

    // Write in consecutive cycles, which the watcher must report
    $display("back_to_back: writing code chip and spacing in consecutive cycles");
    host_write(8'h02, 32'h0000_1555);
    host_write(8'h04, 32'h0001_0000);
    idle(4);

    // Check that the unit took all four words
    expect_word("carrier_phase", carrier_phase, 32'h1234_5678);
    expect_word("code_fraction", code_fraction, 32'h0000_0ABC);
    expect_word("code_chip", 32'(code_chip), 32'h0000_1555);
    expect_word("spacing", spacing, 32'h0001_0000);
    $display("back_to_back: done, %0d failed checks", failures);
    $finish;
  end

endmodule
