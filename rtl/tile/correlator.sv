// Complex correlator

module correlator #(
  parameter bit SIGNED = 1'b1
) (
  input  logic              clk_rotate,
  input  logic              clk_accumulate,
  input  logic              rst_n,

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
  logic [27:0] base_i;
  logic [27:0] base_q;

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

  // Restart the sums with the tagged sample
  assign base_i = clear ? '0 : sum_i;
  assign base_q = clear ? '0 : sum_q;

  always_ff @(posedge clk_accumulate or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + {{18{rotated_i[9]}}, rotated_i} + {27'd0, negated};
      sum_q <= base_q + {{18{rotated_q[9]}}, rotated_q} + {27'd0, negated};
    end
  end

endmodule
