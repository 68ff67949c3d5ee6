diff --git a/rtl/tile/code_nco.sv b/rtl/tile/code_nco.sv
index b9f156b..ba33cdc 100644
--- a/rtl/tile/code_nco.sv
+++ b/rtl/tile/code_nco.sv
@@ -65,7 +65,7 @@ module code_nco (
 
   // Step the fraction, and the chip on its carry
   assign {chip_advance, fraction_next} = {1'b0, fraction_now} + {1'b0, frequency_high_now};
-  assign chip_wrap = chip_now == LAST_CHIP;
+  assign chip_wrap = chip_now >= LAST_CHIP;
 
   always_comb begin
     chip_next = chip_now;
diff --git a/rtl/tile/secondary_code.sv b/rtl/tile/secondary_code.sv
index 9044893..e655ac6 100644
--- a/rtl/tile/secondary_code.sv
+++ b/rtl/tile/secondary_code.sv
@@ -35,8 +35,8 @@ module secondary_code #(
   assign chip_bit     = start ? start_bit : current;
   assign upcoming_now = start ? start_bit_next : upcoming;
 
-  // Wrap at the last chip, or at the top of the index range
-  assign index_next = (index_now == LAST) ? '0 : index_now + 1'b1;
+  // Wrap at the last chip, or at any index past it
+  assign index_next = (index_now >= LAST) ? '0 : index_now + 1'b1;
 
   // Step at the end of the primary code
   always_ff @(posedge clk_chip or negedge rst_n) begin
@@ -54,7 +54,7 @@ module secondary_code #(
 
   // Read 0 past the code length
   assign padded      = SPAN'(code);
-  assign index_ahead = (index == LAST) ? '0 : index + 1'b1;
+  assign index_ahead = (index >= LAST) ? '0 : index + 1'b1;
 
   // Follow the bit after the index every cycle. It trails a change of the
   // index by one cycle, which is safe because the next end of the primary
diff --git a/rtl/tile/secondary_lookup.sv b/rtl/tile/secondary_lookup.sv
index 3568ac1..75f1292 100644
--- a/rtl/tile/secondary_lookup.sv
+++ b/rtl/tile/secondary_lookup.sv
@@ -19,8 +19,8 @@ module secondary_lookup #(
   // Read 0 past the code length
   assign padded = SPAN'(code);
 
-  // Wrap at the last chip, or at the top of the index range
-  assign index_next    = (index == LAST) ? '0 : index + 1'b1;
+  // Wrap at the last chip, or at any index past it
+  assign index_next    = (index >= LAST) ? '0 : index + 1'b1;
   assign chip_bit      = padded[index];
   assign chip_bit_next = padded[index_next];
 
diff --git a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
index 7a2d149..bae9eff 100644
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -58,7 +58,7 @@ module reg_block #(
   input  logic [NUM_TILES-1:0][31:0]    tile_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F4C0100 + 32'(NUM_TILES);
+  localparam logic [31:0] ID_VALUE = 32'h4F4C0200 + 32'(NUM_TILES);
   localparam logic [16:0] INTERVAL_RESET = 17'd61380;
   localparam logic [16:0] INTERVAL_LEAST = 17'd1400;
 
diff --git a/tb/olt_bench_pkg.sv b/tb/olt_bench_pkg.sv
index 9bb91a1..a365920 100644
--- a/tb/olt_bench_pkg.sv
+++ b/tb/olt_bench_pkg.sv
@@ -46,7 +46,7 @@ package olt_bench_pkg;
   endfunction
 
   function automatic string case_file(input string file);
-    return {"tests/cases/", run_name(), "/", file};
+    return {"build/eco1/tests/cases/", run_name(), "/", file};
   endfunction
 
   // Check that a case file can be read
