// Model feeder and model memories

module mdl_feeder #(
  parameter int NUM_TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [NUM_TILES-1:0]          chan_enable,
  input  logic [NUM_TILES-1:0][5:0]     write_pointer,
  output logic [NUM_TILES-1:0][5:0]     read_pointer,
  output logic [NUM_TILES-1:0]          shadow_loaded,
  input  logic [NUM_TILES-1:0]          shadow_taken,

  output logic                          feed_busy,
  output logic                          feed_active,
  output logic                          feed_req,
  output logic [2:0]                    feed_tile,
  output logic [1:0]                    feed_addr,
  output logic [31:0]                   feed_wdata,
  input  logic                          feed_grant,

  input  logic                          mem_req,
  input  logic                          mem_we,
  input  logic                          mem_code,
  input  logic [7:0]                    mem_addr,
  input  logic                          mem_half,
  input  logic [31:0]                   mem_wdata,
  output logic                          mem_done,
  output logic [31:0]                   mem_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    FEED_ISSUE,
    FEED_MACRO,
    FEED_WRITE,
    FEED_FINISH,
    HOST_ISSUE,
    HOST_MACRO,
    HOST_CAPTURE,
    HOST_DONE
  } state_t;

  state_t                         state_q;
  logic                           gate_enable_q;
  logic                           clk_feed;

  logic [NUM_TILES-1:0][5:0]      read_pointer_q;
  logic [NUM_TILES-1:0]           loaded_q;
  logic [2:0]                     channel_q;
  logic [1:0]                     word_q;
  logic                           host_code_q;
  logic                           host_half_q;

  logic [NUM_TILES-1:0]           wanted;
  logic                           any_wanted;
  logic [2:0]                     first_wanted;
  logic [4:0]                     first_slot;

  logic                           carrier_enable_q;
  logic                           code_enable_q;
  logic                           write_q;
  logic                           read_q;
  logic [7:0]                     address_q;
  logic                           half_q;
  logic [31:0]                    data_q;
  logic [63:0]                    write_data;
  logic [63:0]                    write_mask;
  logic [63:0]                    carrier_word;
  logic [63:0]                    code_word;

  // Register the gate enable
  // The gate opens only for the feeder's own work. Every condition that
  // starts it is a level that holds until it is served, so the enable may
  // come a cycle late. The loaded flags see one-cycle shadow_taken pulses,
  // so they run on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= any_wanted | mem_req | (state_q != IDLE);
    end
  end

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_feed)
  );

  // Find channels that need a slot
  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      wanted[c] = chan_enable[c] & ~loaded_q[c] & (write_pointer[c] != read_pointer_q[c]);
    end
  end

  // Pick the lowest channel
  always_comb begin
    first_wanted = '0;
    first_slot = '0;
    for (int c = NUM_TILES - 1; c >= 0; c--) begin
      if (wanted[c]) begin
        first_wanted = 3'(c);
        first_slot = read_pointer_q[c][4:0];
      end
    end
  end

  assign any_wanted = |wanted;

  // Sequence feeder and host accesses
  always_ff @(posedge clk_feed or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      channel_q <= '0;
      word_q <= '0;
      host_code_q <= 1'b0;
      host_half_q <= 1'b0;
      mem_done <= 1'b0;
      mem_rdata <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (any_wanted) begin
            channel_q <= first_wanted;
            word_q <= '0;
            state_q <= FEED_ISSUE;
          end else if (mem_req) begin
            host_code_q <= mem_code;
            host_half_q <= mem_half;
            state_q <= HOST_ISSUE;
          end
        end
        FEED_ISSUE: begin
          state_q <= FEED_MACRO;
        end
        FEED_MACRO: begin
          state_q <= FEED_WRITE;
        end
        FEED_WRITE: begin
          if (feed_grant) begin
            word_q <= word_q + 2'd1;
            if (word_q == 2'd3) begin
              state_q <= FEED_FINISH;
            end
          end
        end
        FEED_FINISH: begin
          state_q <= IDLE;
        end
        HOST_ISSUE: begin
          if (write_q) begin
            mem_done <= 1'b1;
            state_q <= HOST_DONE;
          end else begin
            state_q <= HOST_MACRO;
          end
        end
        HOST_MACRO: begin
          state_q <= HOST_CAPTURE;
        end
        HOST_CAPTURE: begin
          mem_done <= 1'b1;
          if (host_code_q) begin
            mem_rdata <= host_half_q ? code_word[63:32] : code_word[31:0];
          end else begin
            mem_rdata <= host_half_q ? carrier_word[63:32] : carrier_word[31:0];
          end
          state_q <= HOST_DONE;
        end
        HOST_DONE: begin
          mem_done <= 1'b0;
          if (!mem_req) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Advance the read pointer
  always_ff @(posedge clk_feed or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else begin
      for (int c = 0; c < NUM_TILES; c++) begin
        if (state_q == FEED_FINISH && channel_q == 3'(c)) begin
          read_pointer_q[c] <= read_pointer_q[c] + 6'd1;
        end
      end
    end
  end

  // Mark the shadow loaded. A clear enable discards the loaded words, so a
  // channel never starts on stale ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else begin
      for (int c = 0; c < NUM_TILES; c++) begin
        if (state_q == FEED_FINISH && channel_q == 3'(c)) begin
          loaded_q[c] <= chan_enable[c];
        end else begin
          loaded_q[c] <= loaded_q[c] & chan_enable[c] & ~shadow_taken[c];
        end
      end
    end
  end

  // Register the macro inputs
  always_ff @(posedge clk_feed or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable_q <= 1'b0;
      code_enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      half_q <= 1'b0;
      data_q <= '0;
    end else begin
      carrier_enable_q <= 1'b0;
      code_enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      if (state_q == IDLE) begin
        if (any_wanted) begin
          carrier_enable_q <= 1'b1;
          code_enable_q <= 1'b1;
          read_q <= 1'b1;
          address_q <= {first_wanted, first_slot};
        end else if (mem_req) begin
          carrier_enable_q <= ~mem_code;
          code_enable_q <= mem_code;
          write_q <= mem_we;
          read_q <= ~mem_we;
          address_q <= mem_addr;
          half_q <= mem_half;
          data_q <= mem_wdata;
        end
      end
    end
  end

  assign write_data = {data_q, data_q};
  assign write_mask = half_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  olt_sram_sp256x64 u_mdl_carrier (
    .clk        (clk_feed),
    .rst_n      (rst_n),
    .enable     (carrier_enable_q),
    .write      (write_q),
    .read       (read_q),
    .addr       (address_q),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (carrier_word)
  );

  olt_sram_sp256x64 u_mdl_code (
    .clk        (clk_feed),
    .rst_n      (rst_n),
    .enable     (code_enable_q),
    .write      (write_q),
    .read       (read_q),
    .addr       (address_q),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (code_word)
  );

  // Select the shadow word
  always_comb begin
    case (word_q)
      2'd0: feed_wdata = carrier_word[31:0];
      2'd1: feed_wdata = carrier_word[63:32];
      2'd2: feed_wdata = code_word[31:0];
      default: feed_wdata = code_word[63:32];
    endcase
  end

  assign feed_req = (state_q == FEED_WRITE);
  assign feed_tile = channel_q;
  assign feed_addr = word_q;
  assign feed_busy = (state_q != IDLE);
  assign feed_active = (state_q == FEED_ISSUE) | (state_q == FEED_MACRO) | (state_q == FEED_WRITE);
  assign read_pointer = read_pointer_q;
  assign shadow_loaded = loaded_q;

endmodule
