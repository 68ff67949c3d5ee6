// Register port, register-clock side

module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        port_alive,
  output logic        held_we,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic        busy_level,
  input  logic        core_alive,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    TAKE,
    REQUEST,
    ACKED
  } state_t;

  state_t      state_q;
  logic [2:0]  settle_q;
  logic        req_q;
  logic        ack_sync;
  logic        busy_sync;
  logic        core_alive_sync;
  logic        ack_seen;
  logic        busy_seen;
  logic        take;
  logic        gate_enable_q;
  logic        clk_port;

  // Synchronize the core side. The reset state has one stage less than
  // the handshake lines, so a core reset is seen before its effect.
  olt_sync #(
    .STAGES (3)
  ) u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  olt_sync #(
    .STAGES (3)
  ) u_sync_busy (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (busy_level),
    .sync_out (busy_sync)
  );

  olt_sync #(
    .STAGES (2)
  ) u_sync_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  assign ack_seen = ack_sync & core_alive_sync;
  assign busy_seen = busy_sync & core_alive_sync;
  assign take = (state_q == IDLE) & req_q & ~ack_seen & ~busy_seen;

  // Register the request and flag this side as out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      port_alive <= 1'b0;
    end else begin
      req_q <= reg_req;
      port_alive <= 1'b1;
    end
  end

  // Sequence the handshake. After a reset the synchronizers refill
  // before a request is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SETTLE;
      settle_q <= '0;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state_q)
        SETTLE: begin
          settle_q <= settle_q + 3'd1;
          if (settle_q == 3'd3) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state_q <= TAKE;
          end
        end
        TAKE: begin
          req_level <= 1'b1;
          state_q <= REQUEST;
        end
        REQUEST: begin
          if (ack_seen) begin
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            state_q <= ACKED;
          end
        end
        ACKED: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Register the gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= take | (state_q == TAKE) | (state_q == REQUEST);
    end
  end

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_port)
  );

  // Hold the request from the pins. It has no reset, because the core may
  // still be performing it when this side is reset.
  always_ff @(posedge clk_port) begin
    if (state_q == TAKE) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Take the read data, stable since before the acknowledge
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (state_q == REQUEST && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
