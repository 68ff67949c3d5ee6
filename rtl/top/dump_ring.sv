// Dump ring and stream

module dump_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        collect_busy,
  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        commit,
  output logic [10:0] sent_pointer,
  output logic [10:0] ring_level,

  output logic [31:0] dump_data,
  output logic        dump_valid,
  output logic        dump_last,
  input  logic        dump_ready
);

  localparam int BANKS = 4;
  localparam int RECORD_WORDS = 26;
  localparam int CREDITS = 5;
  localparam int FIFO_DEPTH = 4;
  localparam int READ_STAGES = 3;

  logic                               gate_enable_q;
  logic                               clk_ring;

  logic [BANKS-1:0]                   bank_write_q;
  logic [7:0]                         bank_write_addr_q;
  logic [31:0]                        bank_write_data_q;
  logic                               commit_q;
  logic [10:0]                        commit_pointer_q;

  logic [10:0]                        read_pointer_q;
  logic [4:0]                         read_word_q;
  logic [2:0]                         credit_q;
  logic                               issue;
  logic [BANKS-1:0]                   bank_read_q;
  logic [7:0]                         bank_read_addr_q;
  logic [BANKS-1:0][31:0]             bank_read_data;
  logic [READ_STAGES-1:0]             flight_valid_q;
  logic [READ_STAGES-1:0][1:0]        flight_bank_q;
  logic [READ_STAGES-1:0]             flight_last_q;

  logic [FIFO_DEPTH-1:0][32:0]        fifo_q;
  logic [1:0]                         fifo_write_q;
  logic [1:0]                         fifo_read_q;
  logic [2:0]                         fifo_count_q;
  logic                               push;
  logic                               pop;
  logic                               output_load;
  logic                               accepted_q;
  logic [10:0]                        sent_pointer_q;

  // Register the gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= collect_busy | write | (|bank_write_q) | commit_q | (commit_pointer_q != sent_pointer_q) | accepted_q | dump_valid;
    end
  end

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_ring)
  );

  // Register the port A inputs
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_q <= '0;
      bank_write_addr_q <= '0;
      bank_write_data_q <= '0;
      commit_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write_q[b] <= write & (write_addr[9:8] == 2'(b));
      end
      bank_write_addr_q <= write_addr[7:0];
      bank_write_data_q <= write_data;
      commit_q <= commit;
    end
  end

  // Commit a record on the edge that writes its last word. Port B then
  // reads it a cycle later at the earliest, so the ports never meet.
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer_q <= '0;
    end else if (commit_q) begin
      commit_pointer_q <= commit_pointer_q + 11'(RECORD_WORDS);
    end
  end

  // Read committed words while credits remain
  assign issue = (read_pointer_q != commit_pointer_q) & (credit_q != 3'd0);

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_word_q <= '0;
      credit_q <= 3'(CREDITS);
      bank_read_q <= '0;
      bank_read_addr_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_read_q[b] <= issue & (read_pointer_q[9:8] == 2'(b));
      end
      if (issue) begin
        bank_read_addr_q <= read_pointer_q[7:0];
        read_pointer_q <= read_pointer_q + 11'd1;
        if (read_word_q == 5'(RECORD_WORDS - 1)) begin
          read_word_q <= '0;
        end else begin
          read_word_q <= read_word_q + 5'd1;
        end
      end
      credit_q <= credit_q - {2'd0, issue} + {2'd0, accepted_q};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    olt_sram_dp256x32 u_ring (
      .clk        (clk_ring),
      .rst_n      (rst_n),
      .write      (bank_write_q[b]),
      .write_addr (bank_write_addr_q),
      .write_data (bank_write_data_q),
      .read       (bank_read_q[b]),
      .read_addr  (bank_read_addr_q),
      .read_data  (bank_read_data[b])
    );
  end

  // Track the reads in flight
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
      flight_bank_q <= '0;
      flight_last_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[READ_STAGES-2:0], issue};
      flight_bank_q <= {flight_bank_q[READ_STAGES-2:0], read_pointer_q[9:8]};
      flight_last_q <= {flight_last_q[READ_STAGES-2:0], (read_word_q == 5'(RECORD_WORDS - 1))};
    end
  end

  // Buffer the read words
  assign push = flight_valid_q[READ_STAGES-1];
  assign output_load = ~dump_valid | dump_ready;
  assign pop = output_load & (fifo_count_q != 3'd0);

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      fifo_q <= '0;
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (push) begin
        fifo_q[fifo_write_q] <= {flight_last_q[READ_STAGES-1], bank_read_data[flight_bank_q[READ_STAGES-1]]};
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Register the dump port
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
      dump_last <= 1'b0;
      dump_valid <= 1'b0;
    end else if (output_load) begin
      dump_valid <= (fifo_count_q != 3'd0);
      if (fifo_count_q != 3'd0) begin
        dump_data <= fifo_q[fifo_read_q][31:0];
        dump_last <= fifo_q[fifo_read_q][32];
      end
    end
  end

  // Count the words sent
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
      sent_pointer_q <= '0;
    end else begin
      accepted_q <= dump_valid & dump_ready;
      if (accepted_q) begin
        sent_pointer_q <= sent_pointer_q + 11'd1;
      end
    end
  end

  assign sent_pointer = sent_pointer_q;
  assign ring_level = commit_pointer_q - sent_pointer_q;

  a_fifo_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> (fifo_count_q < 3'(FIFO_DEPTH)) || pop
  );

endmodule
