// Carrier NCO and mixer

module carrier_nco (
  input  logic               clk_carrier,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               start,
  input  logic               load,
  input  logic [3:0]         sample_i,
  input  logic [3:0]         sample_q,

  input  logic [31:0]        start_phase,
  input  logic signed [5:0]  start_cosine,
  input  logic signed [5:0]  start_sine,
  input  logic signed [6:0]  start_cos_plus_sin,
  input  logic signed [6:0]  start_cos_minus_sin,
  input  logic [31:0]        model_frequency,
  input  logic [31:0]        model_rate,

  output logic signed [9:0]  mix_x,
  output logic signed [9:0]  mix_y,
  output logic signed [9:0]  mix_sum,
  output logic signed [9:0]  mix_difference
);

  logic [31:0]        phase;
  logic [31:0]        frequency_low;
  logic [31:0]        frequency_high;
  logic [31:0]        rate;
  logic signed [5:0]  cosine;
  logic signed [5:0]  sine;
  logic signed [6:0]  cos_plus_sin;
  logic signed [6:0]  cos_minus_sin;

  logic [31:0]        phase_now;
  logic [31:0]        frequency_low_now;
  logic [31:0]        frequency_high_now;
  logic [31:0]        rate_now;
  logic [31:0]        frequency_low_next;
  logic               frequency_carry;
  logic               model_enable;
  logic [31:0]        frequency_high_next;
  logic               clk_model;
  logic [31:0]        phase_next;
  logic signed [5:0]  cosine_next;
  logic signed [5:0]  sine_next;
  logic signed [6:0]  cos_plus_sin_next;
  logic signed [6:0]  cos_minus_sin_next;

  logic signed [5:0]  cosine_now;
  logic signed [5:0]  sine_now;
  logic signed [6:0]  cos_plus_sin_now;
  logic signed [6:0]  cos_minus_sin_now;
  logic signed [9:0]  in_i;
  logic signed [9:0]  in_q;
  logic signed [9:0]  wide_cosine;
  logic signed [9:0]  wide_sine;
  logic signed [9:0]  wide_plus;
  logic signed [9:0]  wide_minus;

  // Select start values and model words at the tag
  assign phase_now          = start ? start_phase : phase;
  assign frequency_low_now  = load ? 32'h0 : frequency_low;
  assign frequency_high_now = load ? model_frequency : frequency_high;
  assign rate_now           = load ? model_rate : rate;

  // Step the phase
  assign phase_next = phase_now + frequency_high_now;

  // Look up the table for the next sample a stage early
  carrier_table u_next_table (
    .phase         (phase_next[31:26]),
    .cosine        (cosine_next),
    .sine          (sine_next),
    .cos_plus_sin  (cos_plus_sin_next),
    .cos_minus_sin (cos_minus_sin_next)
  );

  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      frequency_low <= '0;
      cosine        <= '0;
      sine          <= '0;
      cos_plus_sin  <= '0;
      cos_minus_sin <= '0;
    end else begin
      phase         <= phase_next;
      frequency_low <= frequency_low_next;
      cosine        <= cosine_next;
      sine          <= sine_next;
      cos_plus_sin  <= cos_plus_sin_next;
      cos_minus_sin <= cos_minus_sin_next;
    end
  end

  // Step the frequency by the sign-extended rate. The upper half moves only
  // when the lower half's carry differs from the rate's sign, or at a load.
  assign {frequency_carry, frequency_low_next} = {1'b0, frequency_low_now} + {1'b0, rate_now};
  assign model_enable        = load | (frequency_carry ^ rate_now[31]);
  assign frequency_high_next = frequency_high_now + {32{rate_now[31]}} + {31'd0, frequency_carry};

  olt_clock_gate u_gate_model (
    .clk         (clk_carrier),
    .enable      (model_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_model)
  );

  always_ff @(posedge clk_model or negedge rst_n) begin
    if (!rst_n) begin
      frequency_high <= '0;
      rate           <= '0;
    end else begin
      frequency_high <= frequency_high_next;
      rate           <= rate_now;
    end
  end

  // Check that a closed model gate drops no change of the frequency or rate
  a_model_kept : assert property (
    @(posedge clk_carrier) disable iff (!rst_n) !model_enable |-> frequency_high_next == frequency_high && rate_now == rate
  );

  // Select the table entry of the current sample
  assign cosine_now        = start ? start_cosine : cosine;
  assign sine_now          = start ? start_sine : sine;
  assign cos_plus_sin_now  = start ? start_cos_plus_sin : cos_plus_sin;
  assign cos_minus_sin_now = start ? start_cos_minus_sin : cos_minus_sin;

  // Widen every operand, since all four results fit in 10 bits
  assign in_i        = {{6{sample_i[3]}}, sample_i};
  assign in_q        = {{6{sample_q[3]}}, sample_q};
  assign wide_cosine = {{4{cosine_now[5]}}, cosine_now};
  assign wide_sine   = {{4{sine_now[5]}}, sine_now};
  assign wide_plus   = {{3{cos_plus_sin_now[6]}}, cos_plus_sin_now};
  assign wide_minus  = {{3{cos_minus_sin_now[6]}}, cos_minus_sin_now};

  // Mix, and form x + y and y - x for the 45 degree turns
  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      mix_x          <= '0;
      mix_y          <= '0;
      mix_sum        <= '0;
      mix_difference <= '0;
    end else begin
      mix_x          <= in_i * wide_cosine + in_q * wide_sine;
      mix_y          <= in_q * wide_cosine - in_i * wide_sine;
      mix_sum        <= in_i * wide_minus + in_q * wide_plus;
      mix_difference <= in_q * wide_minus - in_i * wide_plus;
    end
  end

endmodule
