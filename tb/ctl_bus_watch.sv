// Host writes at a tile's register unit

`timescale 1ns/1ps

module ctl_bus_watch
  import olt_bench_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_enable,
  input  logic ctl_sel,
  input  logic ctl_we,
  input  logic ctl_mdl
);

  // Pins seen in the cycle before
  bit     host_before = 1'b0;
  longint last_host = 0;

  // Totals
  longint cycles = 0;
  longint host_writes = 0;
  longint model_writes = 0;
  longint closest = 0;
  longint back_to_back = 0;

  // Look at the pins in the middle of each cycle of the unit's clock, where
  // they hold what the unit captures at the closing edge. A cycle with no
  // edge of that clock captures nothing, so it is not counted.
  always @(negedge clk_core) begin
    bit host;
    bit model;

    if (rst_n !== 1'b1 || test_enable !== 1'b0) begin
      host_before = 1'b0;
    end else begin
      host  = ctl_sel === 1'b1 && ctl_we === 1'b1 && ctl_mdl === 1'b0;
      model = ctl_sel === 1'b1 && ctl_we === 1'b1 && ctl_mdl === 1'b1;
      cycles++;

      if (host) begin
        if (host_writes > 0 && (closest == 0 || cycles - last_host < closest))
          closest = cycles - last_host;
        if (host_before) begin
          if (back_to_back == 0)
            fail($sformatf("bus: %m saw host writes in two consecutive cycles, the second at %0.3f ns", $realtime));
          back_to_back++;
        end
        host_writes++;
        last_host = cycles;
      end

      if (model)
        model_writes++;
      host_before = host;
    end
  end

  // Report the writes seen
  final begin
    if (host_writes > 1)
      $display("bus: %m, %0d host writes at least %0d cycles apart (%0d back to back), %0d model writes, in %0d cycles",
               host_writes, closest, back_to_back, model_writes, cycles);
    else
      $display("bus: %m, %0d host writes, %0d model writes, in %0d cycles", host_writes, model_writes, cycles);
  end

endmodule

// Watch every register unit at its own pins
bind tile_regs ctl_bus_watch u_ctl_bus_watch (
  .clk_core    (clk_core),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .ctl_sel     (ctl_sel),
  .ctl_we      (ctl_we),
  .ctl_mdl     (ctl_mdl)
);
