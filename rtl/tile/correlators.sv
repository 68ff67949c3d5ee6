// Correlator bank

module correlators (
  input  logic [2:0]          clk_rotate,
  input  logic [2:0]          clk_accumulate,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic signed [9:0]   mix_x,
  input  logic signed [9:0]   mix_y,
  input  logic signed [9:0]   mix_sum,
  input  logic signed [9:0]   mix_difference,
  input  logic [11:0][2:0]    phase,
  input  logic [11:0]         negate,
  input  logic [2:0]          clear,

  output logic [23:0][27:0]   sums
);

  logic [7:0][9:0] turned;

  rotator u_rotator (
    .x          (mix_x),
    .y          (mix_y),
    .sum        (mix_sum),
    .difference (mix_difference),
    .turned     (turned)
  );

  // Twelve correlators in record order, four per group: full band, E5a, E5b
  for (genvar n = 0; n < 12; n++) begin : g_correlator
    correlator #(
      .SIGNED (n >= 4)
    ) u_correlator (
      .clk_rotate     (clk_rotate[n / 4]),
      .clk_accumulate (clk_accumulate[n / 4]),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .turned         (turned),
      .phase          (phase[n]),
      .negate         (negate[n]),
      .clear          (clear[n / 4]),
      .sum_i          (sums[2 * n]),
      .sum_q          (sums[2 * n + 1])
    );
  end

endmodule
