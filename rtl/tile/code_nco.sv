// Code NCO and subcarrier phases

module code_nco (
  input  logic        clk_code,
  input  logic        clk_chip,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic        load,

  input  logic [31:0] start_fraction,
  input  logic [13:0] start_chip,
  input  logic [31:0] spacing,
  input  logic [32:0] spacing_times_3,
  input  logic        noise_odd,
  input  logic [31:0] model_frequency,
  input  logic [31:0] model_rate,

  output logic        chip_advance,
  output logic        chip_wrap,
  output logic        prompt_back,
  output logic [1:0]  late_back,

  output logic [2:0]  sp_early,
  output logic [2:0]  sp_prompt,
  output logic [2:0]  sp_late,
  output logic [2:0]  sp_noise
);

  localparam logic [13:0] LAST_CHIP = 14'd10229;

  logic [31:0] fraction;
  logic [13:0] chip;
  logic [31:0] frequency_low;
  logic [31:0] frequency_high;
  logic [31:0] rate;

  logic [31:0] fraction_now;
  logic [13:0] chip_now;
  logic [31:0] frequency_low_now;
  logic [31:0] frequency_high_now;
  logic [31:0] rate_now;
  logic [31:0] frequency_low_next;
  logic        frequency_carry;
  logic        model_enable;
  logic [31:0] frequency_high_next;
  logic        clk_model;
  logic [31:0] fraction_next;
  logic [13:0] chip_next;

  logic        below_twice;
  logic [2:0]  early_eighths;
  logic [2:0]  prompt_eighths;
  logic [2:0]  late_eighths;
  logic [2:0]  chip_parity;
  logic [2:0]  sp_prompt_next;

  // Select start values and model words at the tag
  assign fraction_now       = start ? start_fraction : fraction;
  assign chip_now           = start ? start_chip : chip;
  assign frequency_low_now  = load ? 32'h0 : frequency_low;
  assign frequency_high_now = load ? model_frequency : frequency_high;
  assign rate_now           = load ? model_rate : rate;

  // Step the fraction, and the chip on its carry
  assign {chip_advance, fraction_next} = {1'b0, fraction_now} + {1'b0, frequency_high_now};
  assign chip_wrap = chip_now == LAST_CHIP;

  always_comb begin
    chip_next = chip_now;
    if (chip_advance) begin
      chip_next = chip_wrap ? 14'd0 : chip_now + 14'd1;
    end
  end

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      fraction      <= '0;
      frequency_low <= '0;
    end else begin
      fraction      <= fraction_next;
      frequency_low <= frequency_low_next;
    end
  end

  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
    end else begin
      chip <= chip_next;
    end
  end

  // Step the frequency by the sign-extended rate. The upper half moves only
  // when the lower half's carry differs from the rate's sign, or at a load.
  assign {frequency_carry, frequency_low_next} = {1'b0, frequency_low_now} + {1'b0, rate_now};
  assign model_enable        = load | (frequency_carry ^ rate_now[31]);
  assign frequency_high_next = frequency_high_now + {32{rate_now[31]}} + {31'd0, frequency_carry};

  olt_clock_gate u_gate_model (
    .clk         (clk_code),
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
    @(posedge clk_code) disable iff (!rst_n) !model_enable |-> frequency_high_next == frequency_high && rate_now == rate
  );

  // Check that the chip state changes only when the chip gate opens
  a_chip_kept : assert property (
    @(posedge clk_code) disable iff (!rst_n) !(chip_advance | start) |-> chip_next == chip
  );

  // Count the borrows of the prompt and late fractions. The late phase
  // lies 2D behind the early one, so it is compared against 2D directly
  // instead of through the prompt difference.
  assign prompt_back = fraction_now < spacing;
  assign below_twice = fraction_now < {spacing[30:0], 1'b0};

  always_comb begin
    late_back = {1'b0, below_twice};
    if (spacing[31]) begin
      late_back = below_twice ? 2'd2 : 2'd1;
    end
  end

  // Find the subcarrier eighths from 3 times each fraction. Each back chip
  // adds 12 eighths, so the parity of the early chip alone sets bit 2.
  assign early_eighths  = 3'(({1'b0, fraction_now} + {fraction_now, 1'b0}) >> 30);
  assign prompt_eighths = 3'(({1'b0, fraction_now} + {fraction_now, 1'b0} - spacing_times_3) >> 30);
  assign late_eighths   = 3'(({1'b0, fraction_now} + {fraction_now, 1'b0} - {spacing_times_3[31:0], 1'b0}) >> 30);
  assign chip_parity    = {chip_now[0], 2'b00};
  assign sp_prompt_next = prompt_eighths ^ chip_parity;

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      sp_early  <= '0;
      sp_prompt <= '0;
      sp_late   <= '0;
      sp_noise  <= '0;
    end else begin
      sp_early  <= early_eighths ^ chip_parity;
      sp_prompt <= sp_prompt_next;
      sp_late   <= late_eighths ^ chip_parity;
      sp_noise  <= sp_prompt_next ^ {noise_odd, 2'b00};
    end
  end

endmodule
