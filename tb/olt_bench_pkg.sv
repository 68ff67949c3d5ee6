// Testbench common items

`timescale 1ns/1ps

package olt_bench_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CHAN_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_INTERVAL    = 12'h002;
  localparam logic [11:0] ADDR_EPOCH_COUNT = 12'h004;
  localparam logic [11:0] ADDR_GUARD_TICKS = 12'h005;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h006;
  localparam logic [11:0] ADDR_UNDERRUN    = 12'h007;
  localparam logic [11:0] ADDR_RING_LEVEL  = 12'h008;

  // Epoch rule
  localparam int GUARD_CYCLES   = 1400;
  localparam int INTERVAL_RESET = 61380;
  localparam int INTERVAL_MIN   = 1400;

  // Cycles from a tagged sample to the last word of the records it closes
  localparam int EPOCH_TIME_LIMIT = 1400;

  // Record layout
  localparam int RECORD_WORDS = 26;

  // Failure count of the whole bench
  localparam int FAILURES_SHOWN = 20;
  int failures = 0;

  // Print only the first failures, because a broken port repeats its fault every cycle
  task automatic fail(input string reason, input bit always_shown = 1'b0);
    failures++;
    if (failures <= FAILURES_SHOWN || always_shown) begin
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
  endtask

  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "";
    return name;
  endfunction

  function automatic string case_file(input string file);
    return {"tests/cases/", run_name(), "/", file};
  endfunction

  // Check that a case file can be read
  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

endpackage
