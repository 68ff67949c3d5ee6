// Scan shift through every chain of a layout netlist

`timescale 1ns/1ps

// Shifts a pattern into each chain and checks that it leaves after exactly the chain's length
module scan_shifter #(parameter int CHAINS = 2, parameter string LEVEL = "tile") (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int TAIL = 64;

  int lengths [CHAINS];
  bit inverts [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int early [CHAINS];
  int failures = 0;

  function automatic logic pattern(int chain, int shift);
    logic [31:0] mix;
    mix = (shift + 1) * 32'd1103515245 + (chain + 1) * 32'd12345;
    return mix[16] ^ mix[21] ^ mix[27];
  endfunction

  initial begin : shift
    int chains;
    int longest;
    logic bit_out;
    logic expected;

    // Chain lengths from the trace of the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("scan: FAIL, the trace gives %0d chains, the %s has %0d", chains, LEVEL, CHAINS);
      $error("scan: chain count");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("scan: FAIL, no traced length for chain %0d", chain);
        $error("scan: chain length");
        $finish;
      end
      inverts[chain] = invert != 0;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    $display("scan: %s, %0d chains, %0d shifts", LEVEL, CHAINS, longest + TAIL);

    // Shift. The bit driven before edge n is pattern n - 1; after edge n the
    // chain's last flop holds the bit driven L edges earlier, or X before that.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int edge_count = 1; edge_count <= longest + TAIL; edge_count++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, edge_count);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_out = scan_out[chain];
        if (edge_count < lengths[chain]) begin
          if (bit_out !== 1'bx)
            early[chain]++;
        end else if (edge_count < lengths[chain] + TAIL) begin
          expected = pattern(chain, edge_count - lengths[chain]) ^ inverts[chain];
          compared[chain]++;
          if (bit_out !== expected)
            mismatches[chain]++;
        end
      end
      if (edge_count % 500 == 0)
        $display("scan: %0d shifts done", edge_count);
    end

    // Verdict per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_%s_chain%0d_length %0d", LEVEL, chain, lengths[chain]);
      if (mismatches[chain] == 0 && early[chain] == 0) begin
        $display("scan: chain %0d, scan_in[%0d] -> scan_out[%0d], %0d flops: pass, %0d bits out after exactly %0d shifts",
                 chain, chain, chain, lengths[chain], compared[chain], lengths[chain]);
      end else begin
        failures++;
        $display("scan: chain %0d, scan_in[%0d] -> scan_out[%0d], %0d flops: FAIL, %0d of %0d bits wrong, %0d known before %0d shifts",
                 chain, chain, chain, lengths[chain], mismatches[chain], compared[chain], early[chain], lengths[chain]);
      end
    end
    if (failures == 0) begin
      $display("scan: PASS, %0d chains of the %s", CHAINS, LEVEL);
    end else begin
      $display("scan: FAIL, %0d of %0d chains of the %s", failures, CHAINS, LEVEL);
      $error("scan: %0d chains failed", failures);
    end
    $finish;
  end

endmodule

// Tile netlist alone
module scan_shift_tile_tb;

  localparam int CHAINS = 2;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] ctl_rdata;

  // Shift clock, 25 MHz
  always #20 clk_core = !clk_core;

  olt_tile dut (
    .clk_core    (clk_core),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_i       (4'd0),
    .smp_q       (4'd0),
    .smp_valid   (1'b0),
    .smp_epoch   (1'b0),
    .epoch_run   (1'b0),
    .epoch_start (1'b0),
    .epoch_load  (1'b0),
    .ctl_sel     (1'b0),
    .ctl_we      (1'b0),
    .ctl_mdl     (1'b0),
    .ctl_addr    (8'd0),
    .ctl_wdata   (32'd0),
    .ctl_rdata   (ctl_rdata)
  );

  scan_shifter #(.CHAINS(CHAINS), .LEVEL("tile")) shifter (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// Top netlist with its tiles
module scan_shift_top_tb;

  localparam int NUM_TILES = 5;
  localparam int CHAINS = 2 * NUM_TILES + 3;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] reg_rdata;
  logic [31:0] dump_data;
  logic reg_ack;
  logic dump_valid;
  logic dump_last;

  // Both clocks at the 25 MHz shift clock
  always #20 clk = !clk;

  olt_top dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .smp_valid  (1'b0),
    .epoch_tick (1'b0),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .dump_data  (dump_data),
    .dump_valid (dump_valid),
    .dump_last  (dump_last),
    .dump_ready (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS), .LEVEL("top")) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
