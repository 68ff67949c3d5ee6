// Epoch boundaries and epoch time

`timescale 1ns/1ps

module epoch_tracker
  import olt_bench_pkg::*;
#(
  parameter int SYNC_STAGES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        setup_released,
  input  logic        smp_valid,
  input  logic        epoch_tick,
  input  logic [31:0] dump_data,
  input  logic        dump_valid,
  input  logic        dump_last,
  input  logic        dump_ready,
  input  int          interval_writes,
  input  logic [16:0] interval_value,
  output int          boundaries,
  output int          guard_ticks,
  output int          records,
  output int          epochs_with_records,
  output longint      epoch_cycles_max,
  output longint      held_epoch_cycles_max
);

  // Epoch rule state
  longint cycle = 0;
  int     generation = 0;
  logic   in_reset = 1'b0;
  int     release_count = 0;
  int     interval = INTERVAL_RESET;
  int     applied_writes = 0;
  int     index = 0;
  int     epoch = 0;
  int     epoch_samples = 0;
  logic   boundary_made = 1'b0;
  longint last_boundary = 0;
  logic   tick_pending = 1'b0;
  longint last_ready_low = -1;
  int     slow_epochs = 0;

  // Boundary cycles and epoch lengths by generation and epoch number
  longint boundary_cycle [longint];
  int     epoch_length [longint];

  // Record being received
  logic [31:0] words [0:RECORD_WORDS-1];
  int          position = 0;
  longint      last_record_key = -1;

  function automatic longint epoch_key(input int gen, input longint number);
    return (longint'(gen) << 32) | (number & 64'hFFFF_FFFF);
  endfunction

  initial begin
    boundaries = 0;
    guard_ticks = 0;
    records = 0;
    epochs_with_records = 0;
    epoch_cycles_max = -1;
    held_epoch_cycles_max = -1;
  end

  // Pick up INTERVAL writes on the rising edge, apart from the sample decisions
  always @(posedge clk_core) begin
    cycle++;
    if (interval_writes != applied_writes) begin
      applied_writes = interval_writes;
      interval = int'(interval_value);
    end
  end

  task automatic take_sample();
    logic   marked;
    logic   guard_open;
    logic   count_reached;
    marked = tick_pending;
    tick_pending = 1'b0;
    guard_open = !boundary_made || (cycle - last_boundary >= GUARD_CYCLES);
    count_reached = (index + 1 >= interval);
    if ((marked || count_reached) && guard_open) begin
      epoch_length[epoch_key(generation, epoch)] = epoch_samples;
      epoch++;
      boundary_cycle[epoch_key(generation, epoch)] = cycle;
      boundaries++;
      boundary_made = 1'b1;
      last_boundary = cycle;
      index = 0;
      epoch_samples = 1;
    end else begin
      if (marked) begin
        guard_ticks++;
        index = 0;
      end else begin
        index++;
      end
      epoch_samples++;
    end
  endtask

  // Check a finished record against the epoch rule and time it
  task automatic take_record();
    int      channel;
    longint  number;
    int      length;
    longint  key;
    longint  elapsed;
    channel = int'(words[0][31:28]);
    number = 0;
    for (int w = 8; w >= 1; w--)
      number = (number << 4) | words[w][31:28];
    length = 0;
    for (int w = 13; w >= 9; w--)
      length = (length << 4) | words[w][31:28];
    records++;
    key = epoch_key(generation, number);

    if (!epoch_length.exists(key) || number == 0) begin
      fail($sformatf("record %0d (channel %0d) is for epoch %0d, which has not ended since the last core reset",
                     records - 1, channel, number));
      return;
    end
    if (epoch_length[key] != length)
      fail($sformatf("record %0d (channel %0d, epoch %0d) gives %0d samples, the epoch rule gives %0d",
                     records - 1, channel, number, length, epoch_length[key]));

    // Time from the closing tag to this record's last word
    elapsed = cycle - boundary_cycle[epoch_key(generation, number + 1)];
    if (key != last_record_key) begin
      epochs_with_records++;
      last_record_key = key;
    end
    if (elapsed > epoch_cycles_max)
      epoch_cycles_max = elapsed;
    if (last_ready_low < boundary_cycle[key]) begin
      if (elapsed > held_epoch_cycles_max)
        held_epoch_cycles_max = elapsed;
      if (elapsed > EPOCH_TIME_LIMIT) begin
        slow_epochs++;
        if (slow_epochs == 1)
          fail($sformatf("epoch %0d took %0d cycles to its last record word with dump_ready high, more than %0d",
                         number, elapsed, EPOCH_TIME_LIMIT));
      end
    end
  endtask

  always @(negedge clk_core) begin
    // Core reset clears the rule and the stream
    if (!rst_core_n) begin
      if (!in_reset)
        generation++;
      in_reset = 1'b1;
      release_count = 0;
      interval = INTERVAL_RESET;
      index = 0;
      epoch = 0;
      epoch_samples = 0;
      boundary_made = 1'b0;
      tick_pending = 1'b0;
      position = 0;
    end else if (release_count < SYNC_STAGES) begin
      // The core leaves reset through its synchronizer and ignores these cycles
      in_reset = 1'b0;
      release_count++;
      if (setup_released && (smp_valid || epoch_tick))
        $display("epoch: note, sample or tick in the core reset release at cycle %0d is taken as ignored", cycle);
    end else begin
      if (smp_valid)
        take_sample();
      if (epoch_tick)
        tick_pending = 1'b1;

      if (!dump_ready)
        last_ready_low = cycle;
      if (dump_valid && dump_ready) begin
        words[position] = dump_data;
        if (position == RECORD_WORDS - 1) begin
          take_record();
          position = 0;
        end else if (dump_last) begin
          position = 0;
        end else begin
          position++;
        end
      end
    end
  end

endmodule
