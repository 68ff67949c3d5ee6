// Primary code register pair

module prn_generator #(
  parameter logic [13:0] TAPS_1 = 14'h0,
  parameter logic [13:0] TAPS_2 = 14'h0
) (
  input  logic        clk_chip,
  input  logic        rst_n,

  input  logic        start,
  input  logic        advance,
  input  logic        wrap,
  input  logic [13:0] start_state_1,
  input  logic [13:0] start_state_2,
  input  logic [13:0] chip0_state_1,
  input  logic [13:0] chip0_state_2,

  output logic        primary
);

  logic [13:0] state_1;
  logic [13:0] state_2;
  logic [13:0] state_1_now;
  logic [13:0] state_2_now;
  logic [13:0] step_1;
  logic [13:0] step_2;

  // Select the tag states at a start
  assign state_1_now = start ? start_state_1 : state_1;
  assign state_2_now = start ? start_state_2 : state_2;

  // Shift in the feedback parity
  assign step_1 = {state_1_now[12:0], ^(state_1_now & TAPS_1)};
  assign step_2 = {state_2_now[12:0], ^(state_2_now & TAPS_2)};

  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      state_1 <= '0;
      state_2 <= '0;
    end else if (advance) begin
      state_1 <= wrap ? chip0_state_1 : step_1;
      state_2 <= wrap ? chip0_state_2 : step_2;
    end else begin
      state_1 <= state_1_now;
      state_2 <= state_2_now;
    end
  end

  assign primary = state_1_now[13] ^ state_2_now[13];

endmodule
