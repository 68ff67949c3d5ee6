// Register units of releases 1.1 and 1.2

module regs_unit_r11 (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              ctl_sel,
  input  logic              ctl_we,
  input  logic              ctl_mdl,
  input  logic [7:0]        ctl_addr,
  input  logic [31:0]       ctl_wdata,
  output logic [31:0]       ctl_rdata,

  output logic              write_enable,
  output logic              read_enable,

  input  logic              running,
  input  logic [27:0]       snapshot_word,
  output logic [4:0]        snapshot_index,

  output logic [31:0]       carrier_phase,
  output logic [31:0]       code_fraction,
  output logic [13:0]       code_chip,
  output logic [4:0]        start_index_ai,
  output logic [6:0]        start_index_aq,
  output logic [1:0]        start_index_bi,
  output logic [6:0]        start_index_bq,
  output logic [31:0]       spacing,
  output logic [4:0]        noise_offset,
  output logic [15:0][13:0] gen_state,
  output logic [19:0]       secondary_ai,
  output logic [3:0]        secondary_bi,
  output logic [99:0]       secondary_aq,
  output logic [99:0]       secondary_bq,
  output logic [3:0][31:0]  shadow,

  output logic [32:0]       spacing_times_3,
  output logic signed [5:0] start_cosine,
  output logic signed [5:0] start_sine,
  output logic signed [6:0] start_cos_plus_sin,
  output logic signed [6:0] start_cos_minus_sin,
  output logic [3:0]        start_secondary,
  output logic [3:0]        start_secondary_next
);

  logic clk_regs;
  logic clk_read;

  // Gate the write and read clocks as the tile does
  olt_clock_gate u_gate_regs (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_regs)
  );

  olt_clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_read)
  );

  tile_regs_r11 u_regs (.*);

endmodule

module regs_unit_r12 (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              ctl_sel,
  input  logic              ctl_we,
  input  logic              ctl_mdl,
  input  logic [7:0]        ctl_addr,
  input  logic [31:0]       ctl_wdata,
  output logic [31:0]       ctl_rdata,

  output logic              write_enable,
  output logic              read_enable,

  input  logic              running,
  input  logic [27:0]       snapshot_word,
  output logic [4:0]        snapshot_index,

  output logic [31:0]       carrier_phase,
  output logic [31:0]       code_fraction,
  output logic [13:0]       code_chip,
  output logic [4:0]        start_index_ai,
  output logic [6:0]        start_index_aq,
  output logic [1:0]        start_index_bi,
  output logic [6:0]        start_index_bq,
  output logic [31:0]       spacing,
  output logic [4:0]        noise_offset,
  output logic [15:0][13:0] gen_state,
  output logic [19:0]       secondary_ai,
  output logic [3:0]        secondary_bi,
  output logic [99:0]       secondary_aq,
  output logic [99:0]       secondary_bq,
  output logic [3:0][31:0]  shadow,

  output logic [32:0]       spacing_times_3,
  output logic signed [5:0] start_cosine,
  output logic signed [5:0] start_sine,
  output logic signed [6:0] start_cos_plus_sin,
  output logic signed [6:0] start_cos_minus_sin,
  output logic [3:0]        start_secondary,
  output logic [3:0]        start_secondary_next
);

  logic clk_regs;
  logic clk_read;

  // Gate the write and read clocks as the tile does
  olt_clock_gate u_gate_regs (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_regs)
  );

  olt_clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_read)
  );

  tile_regs u_regs (.*);

endmodule
