// Register block and control-bus access

module reg_block #(
  parameter int NUM_TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          host_busy,
  input  logic                          acc_start,
  input  logic                          acc_we,
  input  logic [11:0]                   acc_addr,
  input  logic [31:0]                   acc_wdata,
  output logic                          acc_done,
  output logic [31:0]                   acc_rdata,

  output logic [NUM_TILES-1:0]          chan_enable,
  output logic [16:0]                   interval,
  output logic [NUM_TILES-1:0][5:0]     write_pointer,
  input  logic [NUM_TILES-1:0][5:0]     read_pointer,
  input  logic [NUM_TILES-1:0]          chan_running,
  input  logic [31:0]                   epoch_count,
  input  logic [10:0]                   ring_level,
  input  logic                          guard_tick,
  input  logic                          drop_pulse,
  input  logic [NUM_TILES-1:0]          underrun_set,

  output logic                          mem_req,
  output logic                          mem_we,
  output logic                          mem_code,
  output logic [7:0]                    mem_addr,
  output logic                          mem_half,
  output logic [31:0]                   mem_wdata,
  input  logic                          mem_done,
  input  logic [31:0]                   mem_rdata,

  input  logic                          collect_busy,
  input  logic [NUM_TILES-1:0]          collect_todo,
  input  logic                          collect_req,
  input  logic [2:0]                    collect_tile,
  input  logic [7:0]                    collect_addr,
  input  logic                          feed_busy,
  input  logic                          feed_active,
  input  logic                          feed_req,
  input  logic [2:0]                    feed_tile,
  input  logic [1:0]                    feed_addr,
  input  logic [31:0]                   feed_wdata,
  output logic                          feed_grant,
  output logic [27:0]                   collect_rdata,

  output logic [NUM_TILES-1:0]          tile_busy,
  output logic [NUM_TILES-1:0]          ctl_sel,
  output logic                          ctl_we,
  output logic                          ctl_mdl,
  output logic [7:0]                    ctl_addr,
  output logic [31:0]                   ctl_wdata,
  input  logic [NUM_TILES-1:0][31:0]    tile_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4F4C0100 + 32'(NUM_TILES);
  localparam logic [16:0] INTERVAL_RESET = 17'd61380;
  localparam logic [16:0] INTERVAL_LEAST = 17'd1400;

  typedef enum logic [2:0] {
    IDLE,
    GLOBAL,
    MEMORY,
    TILE_REQ,
    TILE_WAIT
  } state_t;

  state_t                         state_q;
  logic                           gate_enable_q;
  logic                           clk_regs;
  logic                           guard_tick_q;
  logic                           drop_pulse_q;
  logic [NUM_TILES-1:0]           underrun_set_q;

  logic [NUM_TILES-1:0]           chan_enable_q;
  logic [16:0]                    interval_q;
  logic [15:0]                    guard_ticks_q;
  logic [15:0]                    drop_count_q;
  logic [NUM_TILES-1:0]           underrun_q;
  logic [NUM_TILES-1:0][5:0]      write_pointer_q;
  logic [1:0]                     wait_q;

  logic                           is_global;
  logic                           is_memory;
  logic                           is_tile;
  logic                           global_write;
  logic [31:0]                    global_rdata;
  logic [NUM_TILES-1:0]           write_data_tiles;
  logic [2:0]                     pointer_index;
  logic [5:0]                     write_pointer_read;
  logic [5:0]                     read_pointer_read;
  logic                           host_req;
  logic                           host_active;
  logic                           host_grant;
  logic [31:0]                    bus_rdata;

  // Delay events from other units by a cycle, so that the gate enable can
  // be a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
      guard_tick_q <= 1'b0;
      drop_pulse_q <= 1'b0;
      underrun_set_q <= '0;
    end else begin
      gate_enable_q <= host_busy | guard_tick | drop_pulse | (|underrun_set) | (state_q != IDLE);
      guard_tick_q <= guard_tick;
      drop_pulse_q <= drop_pulse;
      underrun_set_q <= underrun_set;
    end
  end

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_regs)
  );

  // Decode the address
  assign is_global = (acc_addr[11:9] == 3'b000);
  assign is_memory = (acc_addr[11:9] == 3'b001) | (acc_addr[11:9] == 3'b010);
  assign is_tile = acc_addr[11] & (acc_addr[10:8] < 3'(NUM_TILES));
  assign global_write = (state_q == GLOBAL) & acc_we & is_global;
  assign write_data_tiles = acc_wdata[NUM_TILES-1:0];
  assign pointer_index = acc_addr[2:0];

  // Select the channel's model pointers
  always_comb begin
    write_pointer_read = '0;
    read_pointer_read = '0;
    for (int c = 0; c < NUM_TILES; c++) begin
      if (pointer_index == 3'(c)) begin
        write_pointer_read = write_pointer_q[c];
        read_pointer_read = read_pointer[c];
      end
    end
  end

  // Read the global registers
  always_comb begin
    global_rdata = '0;
    if (acc_addr[11:5] == 7'd0) begin
      case (acc_addr[4:0])
        5'h00: global_rdata = ID_VALUE;
        5'h01: global_rdata[NUM_TILES-1:0] = chan_enable_q;
        5'h02: global_rdata[16:0] = interval_q;
        5'h03: global_rdata[NUM_TILES-1:0] = chan_running;
        5'h04: global_rdata = epoch_count;
        5'h05: global_rdata[15:0] = guard_ticks_q;
        5'h06: global_rdata[15:0] = drop_count_q;
        5'h07: global_rdata[NUM_TILES-1:0] = underrun_q;
        5'h08: global_rdata[10:0] = ring_level;
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17: global_rdata[5:0] = write_pointer_read;
        5'h18, 5'h19, 5'h1A, 5'h1B, 5'h1C, 5'h1D, 5'h1E, 5'h1F: global_rdata[5:0] = read_pointer_read;
        default: global_rdata = '0;
      endcase
    end
  end

  // Sequence the access
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      acc_done <= 1'b0;
      acc_rdata <= '0;
      mem_req <= 1'b0;
      wait_q <= '0;
    end else begin
      acc_done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (acc_start) begin
            if (is_memory) begin
              mem_req <= 1'b1;
              state_q <= MEMORY;
            end else if (is_tile) begin
              state_q <= TILE_REQ;
            end else begin
              state_q <= GLOBAL;
            end
          end
        end
        GLOBAL: begin
          acc_rdata <= (is_global & ~acc_we) ? global_rdata : 32'd0;
          acc_done <= 1'b1;
          state_q <= IDLE;
        end
        MEMORY: begin
          if (mem_done) begin
            mem_req <= 1'b0;
            acc_rdata <= acc_we ? 32'd0 : mem_rdata;
            acc_done <= 1'b1;
            state_q <= IDLE;
          end
        end
        TILE_REQ: begin
          wait_q <= '0;
          if (host_grant) begin
            if (acc_we) begin
              acc_rdata <= '0;
              acc_done <= 1'b1;
              state_q <= IDLE;
            end else begin
              state_q <= TILE_WAIT;
            end
          end
        end
        TILE_WAIT: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd3) begin
            acc_rdata <= bus_rdata;
            acc_done <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Write enables, interval and pointers
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      chan_enable_q <= '0;
      interval_q <= INTERVAL_RESET;
      write_pointer_q <= '0;
    end else if (global_write) begin
      if (acc_addr[8:0] == 9'h001) begin
        chan_enable_q <= write_data_tiles;
      end
      if (acc_addr[8:0] == 9'h002) begin
        interval_q <= (acc_wdata[16:0] < INTERVAL_LEAST) ? INTERVAL_LEAST : acc_wdata[16:0];
      end
      for (int c = 0; c < NUM_TILES; c++) begin
        if (acc_addr[8:0] == 9'(16 + c)) begin
          write_pointer_q[c] <= acc_wdata[5:0];
        end
      end
    end
  end

  // Count guard ticks and drops. A clearing write wins over an increment.
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      guard_ticks_q <= '0;
      drop_count_q <= '0;
    end else begin
      if (global_write && acc_addr[8:0] == 9'h005) begin
        guard_ticks_q <= '0;
      end else if (guard_tick_q && guard_ticks_q != 16'hFFFF) begin
        guard_ticks_q <= guard_ticks_q + 16'd1;
      end
      if (global_write && acc_addr[8:0] == 9'h006) begin
        drop_count_q <= '0;
      end else if (drop_pulse_q && drop_count_q != 16'hFFFF) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
    end
  end

  // Set and clear underrun flags. A set wins over a clear.
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      underrun_q <= '0;
    end else if (global_write && acc_addr[8:0] == 9'h007) begin
      underrun_q <= (underrun_q & ~write_data_tiles) | underrun_set_q;
    end else begin
      underrun_q <= underrun_q | underrun_set_q;
    end
  end

  // Pass model accesses on
  assign mem_we = acc_we;
  assign mem_code = acc_addr[10];
  assign mem_addr = acc_addr[8:1];
  assign mem_half = acc_addr[0];
  assign mem_wdata = acc_wdata;

  // Pass tile accesses to the bus
  assign host_req = (state_q == TILE_REQ);
  assign host_active = ((state_q == IDLE) & acc_start & is_tile) | host_req;

  ctl_bus #(
    .NUM_TILES (NUM_TILES)
  ) u_ctl_bus (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .collect_busy (collect_busy),
    .collect_todo (collect_todo),
    .collect_req  (collect_req),
    .collect_tile (collect_tile),
    .collect_addr (collect_addr),
    .feed_busy    (feed_busy),
    .feed_active  (feed_active),
    .feed_req     (feed_req),
    .feed_tile    (feed_tile),
    .feed_addr    (feed_addr),
    .feed_wdata   (feed_wdata),
    .feed_grant   (feed_grant),
    .host_busy    (host_busy),
    .host_active  (host_active),
    .host_req     (host_req),
    .host_we      (acc_we),
    .host_tile    (acc_addr[10:8]),
    .host_addr    (acc_addr[7:0]),
    .host_wdata   (acc_wdata),
    .host_grant   (host_grant),
    .tile_busy    (tile_busy),
    .ctl_sel      (ctl_sel),
    .ctl_we       (ctl_we),
    .ctl_mdl      (ctl_mdl),
    .ctl_addr     (ctl_addr),
    .ctl_wdata    (ctl_wdata),
    .tile_rdata   (tile_rdata),
    .ctl_rdata    (bus_rdata)
  );

  assign collect_rdata = bus_rdata[27:0];
  assign chan_enable = chan_enable_q;
  assign interval = interval_q;
  assign write_pointer = write_pointer_q;

endmodule
