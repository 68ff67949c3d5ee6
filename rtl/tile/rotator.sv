// Eighth-turn rotations of the mixed sample

module rotator (
  input  logic signed [9:0]       x,
  input  logic signed [9:0]       y,
  input  logic signed [9:0]       sum,
  input  logic signed [9:0]       difference,
  output logic [7:0][9:0]         turned
);

  logic signed [18:0] sum_scaled;
  logic signed [18:0] difference_scaled;

  // Scale x + y and y - x by 181/256, rounding half up in both signs
  assign sum_scaled        = {{9{sum[9]}}, sum} * 19'sd181;
  assign difference_scaled = {{9{difference[9]}}, difference} * 19'sd181;

  // Order the results by k, so the Q output of k is the I output of k + 2
  assign turned[0] = x;
  assign turned[1] = 10'((sum_scaled + 19'sd128) >>> 8);
  assign turned[2] = y;
  assign turned[3] = 10'((difference_scaled + 19'sd128) >>> 8);
  assign turned[4] = -x;
  assign turned[5] = 10'((19'sd128 - sum_scaled) >>> 8);
  assign turned[6] = -y;
  assign turned[7] = 10'((19'sd128 - difference_scaled) >>> 8);

endmodule
