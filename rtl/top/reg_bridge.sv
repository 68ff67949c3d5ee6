// Register handshake, core side

module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        req_level,
  input  logic        port_alive,
  output logic        ack_level,
  output logic        busy_level,
  output logic        core_alive,
  output logic [31:0] read_data,

  output logic        acc_start,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  localparam int HOLDOFF_CYCLES = 16;

  typedef enum logic [2:0] {
    HOLDOFF,
    IDLE,
    START,
    ACCESS,
    RAISE,
    ACKED,
    RELEASE
  } state_t;

  state_t      state_q;
  logic [3:0]  holdoff_q;
  logic        req_sync;
  logic        port_alive_sync;
  logic        req_seen;
  logic        clk_hold;

  // Synchronize the register side. The reset state has one stage less
  // than the request, so a register reset is seen before its effect.
  olt_sync #(
    .STAGES (3)
  ) u_sync_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  olt_sync #(
    .STAGES (2)
  ) u_sync_reg_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_alive),
    .sync_out (port_alive_sync)
  );

  assign req_seen = req_sync & port_alive_sync;

  // Flag the core as out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Sequence the handshake. After a core reset the request is ignored for
  // a while, so that a request whose acknowledge reached the port just
  // before the reset has dropped before the core looks at it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HOLDOFF;
      holdoff_q <= '0;
      ack_level <= 1'b0;
      busy_level <= 1'b0;
      acc_start <= 1'b0;
    end else begin
      acc_start <= 1'b0;
      case (state_q)
        HOLDOFF: begin
          holdoff_q <= holdoff_q + 4'd1;
          if (holdoff_q == 4'(HOLDOFF_CYCLES - 1)) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (req_seen) begin
            busy_level <= 1'b1;
            state_q <= START;
          end
        end
        START: begin
          acc_start <= 1'b1;
          state_q <= ACCESS;
        end
        ACCESS: begin
          if (acc_done) begin
            state_q <= RAISE;
          end
        end
        RAISE: begin
          ack_level <= 1'b1;
          state_q <= ACKED;
        end
        ACKED: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          busy_level <= 1'b0;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  olt_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy_level),
    .test_enable (test_enable),
    .gated_clk   (clk_hold)
  );

  // Hold the read data. It has no reset, because the register side may
  // still take it while the core is reset.
  always_ff @(posedge clk_hold) begin
    if (state_q == ACCESS && acc_done) begin
      read_data <= acc_rdata;
    end
  end

endmodule
