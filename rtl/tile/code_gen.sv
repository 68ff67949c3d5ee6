// Code generators and code history

module code_gen (
  input  logic              clk_code,
  input  logic              clk_chip,
  input  logic              clk_channel,
  input  logic              rst_n,

  input  logic              start,
  input  logic              chip_advance,
  input  logic              chip_wrap,
  input  logic              prompt_back,
  input  logic [1:0]        late_back,
  input  logic [4:0]        noise_offset,

  input  logic [15:0][13:0] gen_state,
  input  logic [4:0]        start_index_ai,
  input  logic [6:0]        start_index_aq,
  input  logic [1:0]        start_index_bi,
  input  logic [6:0]        start_index_bq,
  input  logic [19:0]       secondary_ai,
  input  logic [99:0]       secondary_aq,
  input  logic [3:0]        secondary_bi,
  input  logic [99:0]       secondary_bq,
  input  logic [3:0]        start_secondary,
  input  logic [3:0]        start_secondary_next,

  output logic [3:0]        code_early,
  output logic [3:0]        code_prompt,
  output logic [3:0]        code_late,
  output logic [3:0]        code_noise
);

  logic [3:0]       primary;
  logic [3:0]       secondary;
  logic             code_end;
  logic [3:0]       early;
  logic [31:0][3:0] history;
  logic [31:0][3:0] history_now;
  logic [32:0][3:0] depth;
  logic [3:0]       noise_on_chip;
  logic [3:0]       noise_behind;

  assign code_end = chip_advance & chip_wrap;

  // Primary generators, E5a-I, E5a-Q, E5b-I, E5b-Q
  prn_generator #(
    .TAPS_1 (14'h20A1),
    .TAPS_2 (14'h28D8)
  ) u_prn_ai (
    .clk_chip      (clk_chip),
    .rst_n         (rst_n),
    .start         (start),
    .advance       (chip_advance),
    .wrap          (chip_wrap),
    .start_state_1 (gen_state[2]),
    .start_state_2 (gen_state[3]),
    .chip0_state_1 (gen_state[0]),
    .chip0_state_2 (gen_state[1]),
    .primary       (primary[3])
  );

  prn_generator #(
    .TAPS_1 (14'h20A1),
    .TAPS_2 (14'h28D8)
  ) u_prn_aq (
    .clk_chip      (clk_chip),
    .rst_n         (rst_n),
    .start         (start),
    .advance       (chip_advance),
    .wrap          (chip_wrap),
    .start_state_1 (gen_state[6]),
    .start_state_2 (gen_state[7]),
    .chip0_state_1 (gen_state[4]),
    .chip0_state_2 (gen_state[5]),
    .primary       (primary[2])
  );

  prn_generator #(
    .TAPS_1 (14'h3408),
    .TAPS_2 (14'h2992)
  ) u_prn_bi (
    .clk_chip      (clk_chip),
    .rst_n         (rst_n),
    .start         (start),
    .advance       (chip_advance),
    .wrap          (chip_wrap),
    .start_state_1 (gen_state[10]),
    .start_state_2 (gen_state[11]),
    .chip0_state_1 (gen_state[8]),
    .chip0_state_2 (gen_state[9]),
    .primary       (primary[1])
  );

  prn_generator #(
    .TAPS_1 (14'h3408),
    .TAPS_2 (14'h2331)
  ) u_prn_bq (
    .clk_chip      (clk_chip),
    .rst_n         (rst_n),
    .start         (start),
    .advance       (chip_advance),
    .wrap          (chip_wrap),
    .start_state_1 (gen_state[14]),
    .start_state_2 (gen_state[15]),
    .chip0_state_1 (gen_state[12]),
    .chip0_state_2 (gen_state[13]),
    .primary       (primary[0])
  );

  // Secondary codes of 20, 100, 4 and 100 chips
  secondary_code #(
    .WIDTH  (5),
    .LENGTH (20)
  ) u_secondary_ai (
    .clk_chip       (clk_chip),
    .clk_channel    (clk_channel),
    .rst_n          (rst_n),
    .start          (start),
    .advance        (code_end),
    .code           (secondary_ai),
    .start_index    (start_index_ai),
    .start_bit      (start_secondary[3]),
    .start_bit_next (start_secondary_next[3]),
    .chip_bit       (secondary[3])
  );

  secondary_code #(
    .WIDTH  (7),
    .LENGTH (100)
  ) u_secondary_aq (
    .clk_chip       (clk_chip),
    .clk_channel    (clk_channel),
    .rst_n          (rst_n),
    .start          (start),
    .advance        (code_end),
    .code           (secondary_aq),
    .start_index    (start_index_aq),
    .start_bit      (start_secondary[2]),
    .start_bit_next (start_secondary_next[2]),
    .chip_bit       (secondary[2])
  );

  secondary_code #(
    .WIDTH  (2),
    .LENGTH (4)
  ) u_secondary_bi (
    .clk_chip       (clk_chip),
    .clk_channel    (clk_channel),
    .rst_n          (rst_n),
    .start          (start),
    .advance        (code_end),
    .code           (secondary_bi),
    .start_index    (start_index_bi),
    .start_bit      (start_secondary[1]),
    .start_bit_next (start_secondary_next[1]),
    .chip_bit       (secondary[1])
  );

  secondary_code #(
    .WIDTH  (7),
    .LENGTH (100)
  ) u_secondary_bq (
    .clk_chip       (clk_chip),
    .clk_channel    (clk_channel),
    .rst_n          (rst_n),
    .start          (start),
    .advance        (code_end),
    .code           (secondary_bq),
    .start_index    (start_index_bq),
    .start_bit      (start_secondary[0]),
    .start_bit_next (start_secondary_next[0]),
    .chip_bit       (secondary[0])
  );

  // Form the early chip bits
  assign early = primary ^ secondary;

  // Clear the history at a start, so chips before the start chip read 0
  assign history_now = start ? '0 : history;

  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (chip_advance) begin
      history <= {history_now[30:0], early};
    end else begin
      history <= history_now;
    end
  end

  // Read chips behind the early chip, depth 0 being the early chip
  assign depth         = {history_now, early};
  assign noise_on_chip = depth[noise_offset];
  assign noise_behind  = history_now[noise_offset];

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      code_early  <= '0;
      code_prompt <= '0;
      code_late   <= '0;
      code_noise  <= '0;
    end else begin
      code_early  <= early;
      code_prompt <= prompt_back ? depth[1] : early;
      code_late   <= depth[late_back];
      code_noise  <= prompt_back ? noise_behind : noise_on_chip;
    end
  end

endmodule
