// Dump stream monitor

`timescale 1ns/1ps

module dump_monitor
  import olt_bench_pkg::*;
#(
  parameter int EXPECT_DEPTH = 1 << 18
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        case_ready,
  input  logic        setup_released,
  input  int          expect_count,
  input  logic [31:0] dump_data,
  input  logic        dump_valid,
  input  logic        dump_last,
  input  logic        dump_ready,
  output int          words_received,
  output int          mismatches,
  output logic        all_arrived
);

  // Expected words: bit 32 dump_last, bits 31:0 dump_data; bit 35 marks an entry the file did not fill
  logic [35:0] expected [0:EXPECT_DEPTH-1];

  logic        loaded = 1'b0;
  int          position = 0;
  logic        holding = 1'b0;
  logic [31:0] held_data = '0;
  logic        held_last = 1'b0;
  int          extra_words = 0;

  task automatic load_expected(output bit ok);
    string path;
    ok = 1'b0;
    path = case_file("expect.hex");
    if (expect_count < 0 || expect_count >= EXPECT_DEPTH) begin
      fail($sformatf("length.hex gives %0d expected words, the bench takes up to %0d", expect_count, EXPECT_DEPTH - 1));
      return;
    end
    if (!file_present(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {4'h8, 32'h0};
    $readmemh(path, expected);

    // Check the length against length.hex
    for (int i = 0; i < expect_count; i++)
      if (expected[i][35:33] !== 3'b000) begin
        fail($sformatf("%s holds fewer than the %0d words of length.hex, or a word wider than 33 bits", path, expect_count));
        return;
      end
    if (expected[expect_count][35] !== 1'b1) begin
      fail($sformatf("%s holds more than the %0d words of length.hex", path, expect_count));
      return;
    end
    ok = 1'b1;
  endtask

  initial begin
    bit ok;
    words_received = 0;
    mismatches = 0;
    all_arrived = 1'b0;
    wait (case_ready);
    load_expected(ok);
    if (!ok)
      $finish;
    loaded = 1'b1;
    all_arrived = (expect_count == 0);
  end

  // Compare one word that left the dump port
  task automatic take_word();
    logic [32:0] word;
    logic [32:0] wanted;
    int          index;
    word = {dump_last, dump_data};
    index = words_received;
    words_received++;

    if (dump_last !== (position == RECORD_WORDS - 1))
      fail($sformatf("dump_last is %b on word %0d of a record (stream word %0d)", dump_last, position, index));
    position = dump_last ? 0 : (position + 1) % RECORD_WORDS;

    if (index >= expect_count) begin
      extra_words++;
      if (extra_words == 1)
        fail($sformatf("extra dump word %0d (0x%09h) after the %0d expected words", index, word, expect_count));
      return;
    end

    wanted = expected[index][32:0];
    if (word !== wanted) begin
      mismatches++;
      if (mismatches == 1)
        fail($sformatf("dump word %0d (record %0d, word %0d): got last %b data 0x%08h, expected last %b data 0x%08h",
                       index, index / RECORD_WORDS, index % RECORD_WORDS,
                       word[32], word[31:0], wanted[32], wanted[31:0]));
    end
    if (words_received == expect_count) begin
      all_arrived = 1'b1;
      $display("dump: all %0d expected words arrived", expect_count);
    end
  endtask

  // Stream rules, judged in the middle of each cycle
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (dump_valid !== 1'b0)
        fail("dump_valid is not low while the core is in reset");
      position = 0;
      holding = 1'b0;
    end else if (setup_released && loaded) begin
      if ($isunknown(dump_valid) || (dump_valid && $isunknown({dump_data, dump_last})))
        fail("dump port is unknown after reset");

      // Hold while not taken
      if (holding && (dump_valid !== 1'b1 || dump_data !== held_data || dump_last !== held_last))
        fail($sformatf("dump word %0d changed or was withdrawn while dump_ready was low", words_received));

      holding = 1'b0;
      if (dump_valid === 1'b1 && dump_ready) begin
        take_word();
      end else if (dump_valid === 1'b1) begin
        holding = 1'b1;
        held_data = dump_data;
        held_last = dump_last;
      end
    end
  end

endmodule
