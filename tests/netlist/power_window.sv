// Epoch marks and the activity dump of a power window

`timescale 1ps/1ps

module power_window;

  // Print the time of each event that can bound a window
  initial begin
    wait (olt_tb.traffic_cycle == 0);
    $display("window: traffic_start %0d ps", $time);
    if (olt_tb.dut.scan_en !== 1'b0 || olt_tb.dut.test_mode !== 1'b0)
      $error("window: scan_en %b and test_mode %b are not held low", olt_tb.dut.scan_en, olt_tb.dut.test_mode);
    else
      $display("window: scan_en and test_mode held low");
    wait (olt_tb.stim_done);
    $display("window: traffic_end %0d ps", $time);
  end

  always @(olt_tb.boundaries)
    if (olt_tb.boundaries > 0)
      $display("window: boundary %0d %0d ps", olt_tb.boundaries, $time);

  // Dump the design's nets between two times, when a file is named
  initial begin : dump
    string file;
    longint start;
    longint finish;
    if ($value$plusargs("vcd_file=%s", file)) begin
      if (!$value$plusargs("vcd_from_ps=%d", start) || !$value$plusargs("vcd_to_ps=%d", finish) || finish <= start)
        $fatal(1, "window: a dump needs +vcd_from_ps and a later +vcd_to_ps");
      $dumpfile(file);
      $dumpvars(0, olt_tb.dut);
      $dumpoff;
      #(start);
      $dumpon;
      $display("window: dump from %0d ps", $time);
      #(finish - start);
      $dumpoff;
      $display("window: dump to %0d ps", $time);
    end
  end

endmodule
