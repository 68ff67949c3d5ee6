// Tile registers and control bus of release 1.1

module tile_regs_r11 (
  input  logic              clk_core,
  input  logic              clk_regs,
  input  logic              clk_read,
  input  logic              rst_n,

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

  logic              bus_sel;
  logic              bus_we;
  logic              bus_mdl;
  logic [7:0]        bus_addr;
  logic [31:0]       bus_wdata;
  logic              register_write;
  logic              model_write;
  logic              read;
  logic              read_busy;
  logic [31:0]       read_data;
  logic [3:0]        gen_index;

  logic [31:0]       carrier_phase_next;
  logic [31:0]       code_fraction_next;
  logic [13:0]       code_chip_next;
  logic [4:0]        start_index_ai_next;
  logic [6:0]        start_index_aq_next;
  logic [1:0]        start_index_bi_next;
  logic [6:0]        start_index_bq_next;
  logic [31:0]       spacing_next;
  logic [4:0]        noise_offset_next;
  logic [15:0][13:0] gen_state_next;
  logic [19:0]       secondary_ai_next;
  logic [3:0]        secondary_bi_next;
  logic [99:0]       secondary_aq_next;
  logic [99:0]       secondary_bq_next;
  logic [3:0][31:0]  shadow_next;

  logic signed [5:0] cosine_next;
  logic signed [5:0] sine_next;
  logic signed [6:0] cos_plus_sin_next;
  logic signed [6:0] cos_minus_sin_next;
  logic [3:0]        secondary_next;
  logic [3:0]        secondary_after_next;

  // Capture the control bus at the pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bus_sel   <= 1'b0;
      bus_we    <= 1'b0;
      bus_mdl   <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
      read_busy <= 1'b0;
    end else begin
      bus_sel   <= ctl_sel;
      bus_we    <= ctl_we;
      bus_mdl   <= ctl_mdl;
      bus_addr  <= ctl_addr;
      bus_wdata <= ctl_wdata;
      read_busy <= read;
    end
  end

  // Decode the access
  assign register_write = bus_sel & bus_we & ~bus_mdl;
  assign model_write    = bus_sel & bus_we & bus_mdl;
  assign read           = bus_sel & ~bus_we;
  assign write_enable   = bus_sel & bus_we;
  assign gen_index      = 4'(bus_addr[4:0] - 5'd8);

  // Merge the write into the register values
  always_comb begin
    carrier_phase_next  = carrier_phase;
    code_fraction_next  = code_fraction;
    code_chip_next      = code_chip;
    start_index_ai_next = start_index_ai;
    start_index_aq_next = start_index_aq;
    start_index_bi_next = start_index_bi;
    start_index_bq_next = start_index_bq;
    spacing_next        = spacing;
    noise_offset_next   = noise_offset;
    gen_state_next      = gen_state;
    secondary_ai_next   = secondary_ai;
    secondary_bi_next   = secondary_bi;
    secondary_aq_next   = secondary_aq;
    secondary_bq_next   = secondary_bq;
    shadow_next         = shadow;
    if (register_write) begin
      case (bus_addr) inside
        8'h00: carrier_phase_next = bus_wdata;
        8'h01: code_fraction_next = bus_wdata;
        8'h02: code_chip_next = bus_wdata[13:0];
        8'h03: begin
          start_index_ai_next = bus_wdata[4:0];
          start_index_aq_next = bus_wdata[14:8];
          start_index_bi_next = bus_wdata[17:16];
          start_index_bq_next = bus_wdata[30:24];
        end
        8'h04: spacing_next = bus_wdata;
        8'h05: noise_offset_next = bus_wdata[4:0];
        [8'h08:8'h17]: gen_state_next[gen_index] = bus_wdata[13:0];
        8'h18: secondary_ai_next = bus_wdata[19:0];
        8'h19: secondary_bi_next = bus_wdata[3:0];
        8'h1A: secondary_aq_next[31:0] = bus_wdata;
        8'h1B: secondary_aq_next[63:32] = bus_wdata;
        8'h1C: secondary_aq_next[95:64] = bus_wdata;
        8'h1D: secondary_aq_next[99:96] = bus_wdata[3:0];
        8'h1E: secondary_bq_next[31:0] = bus_wdata;
        8'h1F: secondary_bq_next[63:32] = bus_wdata;
        8'h20: secondary_bq_next[95:64] = bus_wdata;
        8'h21: secondary_bq_next[99:96] = bus_wdata[3:0];
        default: ;
      endcase
    end
    if (model_write) begin
      shadow_next[bus_addr[1:0]] = bus_wdata;
    end
  end

  // Derive the start table entries and secondary bits from the new values,
  // so that they change in the same cycle as the registers they follow
  carrier_table u_start_table (
    .phase         (carrier_phase_next[31:26]),
    .cosine        (cosine_next),
    .sine          (sine_next),
    .cos_plus_sin  (cos_plus_sin_next),
    .cos_minus_sin (cos_minus_sin_next)
  );

  secondary_lookup #(
    .WIDTH  (5),
    .LENGTH (20)
  ) u_start_ai (
    .code          (secondary_ai_next),
    .index         (start_index_ai_next),
    .chip_bit      (secondary_next[3]),
    .chip_bit_next (secondary_after_next[3])
  );

  secondary_lookup #(
    .WIDTH  (7),
    .LENGTH (100)
  ) u_start_aq (
    .code          (secondary_aq_next),
    .index         (start_index_aq_next),
    .chip_bit      (secondary_next[2]),
    .chip_bit_next (secondary_after_next[2])
  );

  secondary_lookup #(
    .WIDTH  (2),
    .LENGTH (4)
  ) u_start_bi (
    .code          (secondary_bi_next),
    .index         (start_index_bi_next),
    .chip_bit      (secondary_next[1]),
    .chip_bit_next (secondary_after_next[1])
  );

  secondary_lookup #(
    .WIDTH  (7),
    .LENGTH (100)
  ) u_start_bq (
    .code          (secondary_bq_next),
    .index         (start_index_bq_next),
    .chip_bit      (secondary_next[0]),
    .chip_bit_next (secondary_after_next[0])
  );

  // Hold the registers on the write-gated clock
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase        <= '0;
      code_fraction        <= '0;
      code_chip            <= '0;
      start_index_ai       <= '0;
      start_index_aq       <= '0;
      start_index_bi       <= '0;
      start_index_bq       <= '0;
      spacing              <= '0;
      noise_offset         <= '0;
      gen_state            <= '0;
      secondary_ai         <= '0;
      secondary_bi         <= '0;
      secondary_aq         <= '0;
      secondary_bq         <= '0;
      shadow               <= '0;
      spacing_times_3      <= '0;
      start_cosine         <= 6'sd31;
      start_sine           <= '0;
      start_cos_plus_sin   <= 7'sd31;
      start_cos_minus_sin  <= 7'sd31;
      start_secondary      <= '0;
      start_secondary_next <= '0;
    end else begin
      carrier_phase        <= carrier_phase_next;
      code_fraction        <= code_fraction_next;
      code_chip            <= code_chip_next;
      start_index_ai       <= start_index_ai_next;
      start_index_aq       <= start_index_aq_next;
      start_index_bi       <= start_index_bi_next;
      start_index_bq       <= start_index_bq_next;
      spacing              <= spacing_next;
      noise_offset         <= noise_offset_next;
      gen_state            <= gen_state_next;
      secondary_ai         <= secondary_ai_next;
      secondary_bi         <= secondary_bi_next;
      secondary_aq         <= secondary_aq_next;
      secondary_bq         <= secondary_bq_next;
      shadow               <= shadow_next;
      spacing_times_3      <= {1'b0, spacing_next} + {spacing_next, 1'b0};
      start_cosine         <= cosine_next;
      start_sine           <= sine_next;
      start_cos_plus_sin   <= cos_plus_sin_next;
      start_cos_minus_sin  <= cos_minus_sin_next;
      start_secondary      <= secondary_next;
      start_secondary_next <= secondary_after_next;
    end
  end

  // Select the read word
  assign snapshot_index = bus_addr[4:0];

  always_comb begin
    read_data = '0;
    case (bus_addr) inside
      8'h00: read_data = carrier_phase;
      8'h01: read_data = code_fraction;
      8'h02: read_data = 32'(code_chip);
      8'h03: read_data = {1'b0, start_index_bq, 6'd0, start_index_bi, 1'b0, start_index_aq, 3'd0, start_index_ai};
      8'h04: read_data = spacing;
      8'h05: read_data = 32'(noise_offset);
      [8'h08:8'h17]: read_data = 32'(gen_state[gen_index]);
      8'h18: read_data = 32'(secondary_ai);
      8'h19: read_data = 32'(secondary_bi);
      8'h1A: read_data = secondary_aq[31:0];
      8'h1B: read_data = secondary_aq[63:32];
      8'h1C: read_data = secondary_aq[95:64];
      8'h1D: read_data = 32'(secondary_aq[99:96]);
      8'h1E: read_data = secondary_bq[31:0];
      8'h1F: read_data = secondary_bq[63:32];
      8'h20: read_data = secondary_bq[95:64];
      8'h21: read_data = 32'(secondary_bq[99:96]);
      8'h30: read_data = 32'(running);
      [8'h38:8'h3B]: read_data = shadow[bus_addr[1:0]];
      [8'h40:8'h57]: read_data = 32'(snapshot_word);
      default: read_data = '0;
    endcase
  end

  // Return the read two cycles after the pins, and 0 in every other cycle
  assign read_enable = read | read_busy;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else begin
      ctl_rdata <= read ? read_data : '0;
    end
  end

endmodule
