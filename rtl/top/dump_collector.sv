// Dump collector

module dump_collector #(
  parameter int NUM_TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          boundary,
  input  logic [NUM_TILES-1:0]          done_ran,
  input  logic [NUM_TILES-1:0]          done_first,
  input  logic [NUM_TILES-1:0]          done_underrun,
  input  logic [31:0]                   done_epoch,
  input  logic [17:0]                   done_length,

  output logic                          collect_busy,
  output logic [NUM_TILES-1:0]          collect_todo,
  output logic                          collect_req,
  output logic [2:0]                    collect_tile,
  output logic [7:0]                    collect_addr,
  input  logic [27:0]                   collect_rdata,

  output logic                          job_valid,
  output logic [2:0]                    job_chan,
  output logic                          job_first,
  output logic [10:0]                   job_tag,
  output logic [27:0]                   job_ia,
  output logic [27:0]                   job_qa,
  output logic [27:0]                   job_ib,
  output logic [27:0]                   job_qb,
  input  logic                          job_taken,
  input  logic                          cordic_busy,
  input  logic                          result_valid,
  input  logic [15:0]                   result_pa,
  input  logic [15:0]                   result_pb,
  input  logic [31:0]                   result_unwrapped,
  input  logic [10:0]                   result_tag,
  output logic                          result_taken,

  output logic                          ring_write,
  output logic [9:0]                    ring_addr,
  output logic [31:0]                   ring_data,
  output logic                          ring_commit,
  input  logic [10:0]                   ring_sent,
  output logic                          drop_pulse
);

  localparam int RECORD_WORDS = 26;
  localparam int SUM_WORDS = 24;
  localparam int RING_WORDS = 1024;
  localparam logic [7:0] SNAPSHOT_BASE = 8'h40;
  localparam int PIPE_STAGES = 4;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    PICK,
    READ
  } state_t;

  state_t                       state_q;
  logic                         start_q;
  logic                         gate_enable_q;
  logic                         clk_collect;
  logic                         active;

  logic [NUM_TILES-1:0]         todo_q;
  logic [2:0]                   chan_q;
  logic [4:0]                   order_q;
  logic [4:0]                   word;
  logic [2:0]                   next_chan;

  logic [PIPE_STAGES-1:0]       pipe_valid_q;
  logic [PIPE_STAGES-1:0][4:0]  pipe_word_q;
  logic [PIPE_STAGES-1:0][2:0]  pipe_chan_q;
  logic [PIPE_STAGES-1:0]       pipe_start_q;

  logic                         ret_valid;
  logic [4:0]                   ret_word;
  logic [2:0]                   ret_chan;
  logic [27:0]                  ret_sum;
  logic                         ret_start;
  logic [9:0]                   ret_base;
  logic                         ret_drop;
  logic [3:0]                   ret_tag;
  logic [19:0]                  length_field;
  logic                         ret_first;
  logic                         ret_underrun;

  logic [10:0]                  alloc_q;
  logic [9:0]                   base_q;
  logic                         drop_q;
  logic                         room_q;
  logic [10:0]                  used;

  logic                         hold_q;
  logic                         result_word_q;
  logic                         result_drop;
  logic [9:0]                   result_base;

  // Delay the start by a cycle, so that the gate enable is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      gate_enable_q <= 1'b0;
    end else begin
      start_q <= boundary;
      gate_enable_q <= boundary | active;
    end
  end

  assign active = (state_q != IDLE) | start_q | (|pipe_valid_q) | hold_q | cordic_busy | result_valid | ring_write | drop_pulse;
  assign collect_busy = gate_enable_q;

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_collect)
  );

  // Find the next channel to read
  always_comb begin
    next_chan = '0;
    for (int c = NUM_TILES - 1; c >= 0; c--) begin
      if (todo_q[c]) begin
        next_chan = 3'(c);
      end
    end
  end

  // Read the pilot prompt sums first, so that the CORDIC starts early
  always_comb begin
    if (order_q < 5'd2) begin
      word = order_q + 5'd10;
    end else if (order_q < 5'd4) begin
      word = order_q + 5'd16;
    end else if (order_q < 5'd14) begin
      word = order_q - 5'd4;
    end else if (order_q < 5'd20) begin
      word = order_q - 5'd2;
    end else begin
      word = order_q;
    end
  end

  // Read the snapshots channel by channel. A channel starts only when the
  // pilot sums of the one before have gone to the CORDIC.
  always_ff @(posedge clk_collect or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      todo_q <= '0;
      chan_q <= '0;
      order_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_q) begin
            todo_q <= done_ran;
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          state_q <= PICK;
        end
        PICK: begin
          if (todo_q == '0) begin
            state_q <= IDLE;
          end else if (!hold_q) begin
            chan_q <= next_chan;
            order_q <= '0;
            state_q <= READ;
          end
        end
        READ: begin
          order_q <= order_q + 5'd1;
          if (order_q == 5'(SUM_WORDS - 1)) begin
            for (int c = 0; c < NUM_TILES; c++) begin
              if (chan_q == 3'(c)) begin
                todo_q[c] <= 1'b0;
              end
            end
            state_q <= PICK;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign collect_req = (state_q == READ);
  assign collect_todo = todo_q;
  assign collect_tile = chan_q;
  assign collect_addr = SNAPSHOT_BASE + {3'd0, word};

  // Track the reads in flight
  always_ff @(posedge clk_collect or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      pipe_word_q <= '0;
      pipe_chan_q <= '0;
      pipe_start_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[PIPE_STAGES-2:0], collect_req};
      pipe_word_q <= {pipe_word_q[PIPE_STAGES-2:0], word};
      pipe_start_q <= {pipe_start_q[PIPE_STAGES-2:0], (order_q == 5'd0)};
      pipe_chan_q <= {pipe_chan_q[PIPE_STAGES-2:0], chan_q};
    end
  end

  assign ret_valid = pipe_valid_q[PIPE_STAGES-1];
  assign ret_word = pipe_word_q[PIPE_STAGES-1];
  assign ret_chan = pipe_chan_q[PIPE_STAGES-1];
  assign ret_sum = collect_rdata;
  assign ret_start = pipe_start_q[PIPE_STAGES-1];

  // Check room for a whole record, counting every word not yet sent
  assign used = alloc_q - ring_sent;

  always_ff @(posedge clk_collect or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else begin
      room_q <= (used <= 11'(RING_WORDS - RECORD_WORDS));
    end
  end

  // Place or drop the record when its first word returns
  assign ret_base = ret_start ? alloc_q[9:0] : base_q;
  assign ret_drop = ret_start ? ~room_q : drop_q;

  always_ff @(posedge clk_collect or negedge rst_n) begin
    if (!rst_n) begin
      alloc_q <= '0;
      base_q <= '0;
      drop_q <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= 1'b0;
      if (ret_valid && ret_start) begin
        base_q <= alloc_q[9:0];
        drop_q <= ~room_q;
        drop_pulse <= ~room_q;
        if (room_q) begin
          alloc_q <= alloc_q + 11'(RECORD_WORDS);
        end
      end
    end
  end

  // Select the tag nibble
  assign length_field = {2'b00, done_length};

  always_comb begin
    ret_first = 1'b0;
    ret_underrun = 1'b0;
    for (int c = 0; c < NUM_TILES; c++) begin
      if (ret_chan == 3'(c)) begin
        ret_first = done_first[c];
        ret_underrun = done_underrun[c];
      end
    end
  end

  always_comb begin
    case (ret_word)
      5'd0: ret_tag = {1'b0, ret_chan};
      5'd1: ret_tag = done_epoch[3:0];
      5'd2: ret_tag = done_epoch[7:4];
      5'd3: ret_tag = done_epoch[11:8];
      5'd4: ret_tag = done_epoch[15:12];
      5'd5: ret_tag = done_epoch[19:16];
      5'd6: ret_tag = done_epoch[23:20];
      5'd7: ret_tag = done_epoch[27:24];
      5'd8: ret_tag = done_epoch[31:28];
      5'd9: ret_tag = length_field[3:0];
      5'd10: ret_tag = length_field[7:4];
      5'd11: ret_tag = length_field[11:8];
      5'd12: ret_tag = length_field[15:12];
      5'd13: ret_tag = length_field[19:16];
      5'd14: ret_tag = {2'b00, ret_first, ret_underrun};
      default: ret_tag = 4'd0;
    endcase
  end

  // Hold the pilot prompt sums for the CORDIC
  always_ff @(posedge clk_collect or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      job_chan <= '0;
      job_first <= 1'b0;
      job_tag <= '0;
      job_ia <= '0;
      job_qa <= '0;
      job_ib <= '0;
      job_qb <= '0;
    end else begin
      if (job_taken) begin
        hold_q <= 1'b0;
      end
      if (ret_valid) begin
        case (ret_word)
          5'd10: begin
            job_ia <= ret_sum;
          end
          5'd11: begin
            job_qa <= ret_sum;
          end
          5'd18: begin
            job_ib <= ret_sum;
          end
          5'd19: begin
            job_qb <= ret_sum;
            job_chan <= ret_chan;
            job_first <= ret_first;
            job_tag <= {ret_drop, ret_base};
            hold_q <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign job_valid = hold_q;

  // Write sums as they return and the phase words in the gaps
  assign result_drop = result_tag[10];
  assign result_base = result_tag[9:0];
  assign result_taken = ~ret_valid & result_valid & (result_drop | result_word_q);

  always_ff @(posedge clk_collect or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
      ring_addr <= '0;
      ring_data <= '0;
      ring_commit <= 1'b0;
      result_word_q <= 1'b0;
    end else begin
      ring_write <= 1'b0;
      ring_commit <= 1'b0;
      if (ret_valid) begin
        ring_write <= ~ret_drop;
        ring_addr <= ret_base + {5'd0, ret_word};
        ring_data <= {ret_tag, ret_sum};
      end else if (result_valid && !result_drop) begin
        ring_write <= 1'b1;
        result_word_q <= ~result_word_q;
        if (result_word_q) begin
          ring_addr <= result_base + 10'(SUM_WORDS + 1);
          ring_data <= result_unwrapped;
          ring_commit <= 1'b1;
        end else begin
          ring_addr <= result_base + 10'(SUM_WORDS);
          ring_data <= {result_pb, result_pa};
        end
      end
    end
  end

  // Check that no snapshot read reaches the tile pins within 4 cycles of
  // the tag
  a_read_after_tag : assert property (
    @(posedge clk) disable iff (!rst_n)
    collect_req |-> !boundary && !$past(boundary) && !$past(boundary, 2)
  );

endmodule
