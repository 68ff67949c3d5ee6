// Complex correlator

module correlator #(
  parameter bit SIGNED = 1'b1
) (
  input  logic              clk_rotate,
  input  logic              clk_accumulate,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [7:0][9:0]   turned,
  input  logic [2:0]        phase,
  input  logic              negate,
  input  logic              clear,

  output logic [27:0]       sum_i,
  output logic [27:0]       sum_q
);

  logic [2:0]  phase_q;
  logic [9:0]  rotated_i;
  logic [9:0]  rotated_q;
  logic        negated;
  logic        negated_next;
  logic [10:0] low_i;
  logic [10:0] low_q;
  logic [16:0] high_i;
  logic [16:0] high_q;
  logic [11:0] low_sum_i;
  logic [11:0] low_sum_q;
  logic        carry_i;
  logic        carry_q;
  logic        high_enable_i;
  logic        high_enable_q;
  logic        clk_high_i;
  logic        clk_high_q;
  logic [16:0] high_next_i;
  logic [16:0] high_next_q;

  // Rotate by -k eighths. A negation is kept as the inverted value and a
  // carry into the accumulator, so no adder sits ahead of the register.
  assign phase_q = phase + 3'd2;

  always_ff @(posedge clk_rotate or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= turned[phase] ^ {10{negated_next}};
      rotated_q <= turned[phase_q] ^ {10{negated_next}};
    end
  end

  // Keep a sign register only where the code bit can negate
  if (SIGNED) begin : g_sign
    assign negated_next = negate;

    always_ff @(posedge clk_rotate or negedge rst_n) begin
      if (!rst_n) begin
        negated <= 1'b0;
      end else begin
        negated <= negate;
      end
    end
  end else begin : g_no_sign
    assign negated_next = 1'b0;
    assign negated      = 1'b0;
  end

  // Add the term to the low 11 bits, restarting with the tagged sample
  assign low_sum_i = {1'b0, clear ? 11'd0 : low_i} + {1'b0, rotated_i[9], rotated_i} + {11'd0, negated};
  assign low_sum_q = {1'b0, clear ? 11'd0 : low_q} + {1'b0, rotated_q[9], rotated_q} + {11'd0, negated};
  assign carry_i   = low_sum_i[11];
  assign carry_q   = low_sum_q[11];

  always_ff @(posedge clk_accumulate or negedge rst_n) begin
    if (!rst_n) begin
      low_i <= '0;
      low_q <= '0;
    end else begin
      low_i <= low_sum_i[10:0];
      low_q <= low_sum_q[10:0];
    end
  end

  // Clock the upper 17 bits only when they change. The term's upper bits
  // copy its sign, so the upper half moves by the carry less the sign bit.
  assign high_enable_i = clear | (carry_i ^ rotated_i[9]);
  assign high_enable_q = clear | (carry_q ^ rotated_q[9]);

  olt_clock_gate u_gate_high_i (
    .clk         (clk_accumulate),
    .enable      (high_enable_i),
    .test_enable (test_enable),
    .gated_clk   (clk_high_i)
  );

  olt_clock_gate u_gate_high_q (
    .clk         (clk_accumulate),
    .enable      (high_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_high_q)
  );

  assign high_next_i = (clear ? 17'd0 : high_i) + {17{rotated_i[9]}} + {16'd0, carry_i};
  assign high_next_q = (clear ? 17'd0 : high_q) + {17{rotated_q[9]}} + {16'd0, carry_q};

  always_ff @(posedge clk_high_i or negedge rst_n) begin
    if (!rst_n) begin
      high_i <= '0;
    end else begin
      high_i <= high_next_i;
    end
  end

  always_ff @(posedge clk_high_q or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= '0;
    end else begin
      high_q <= high_next_q;
    end
  end

  assign sum_i = {high_i, low_i};
  assign sum_q = {high_q, low_q};

  // Check that a closed upper gate drops no change of the sums
  a_high_i_kept : assert property (
    @(posedge clk_accumulate) disable iff (!rst_n) !high_enable_i |-> high_next_i == high_i
  );

  a_high_q_kept : assert property (
    @(posedge clk_accumulate) disable iff (!rst_n) !high_enable_q |-> high_next_q == high_q
  );

endmodule
