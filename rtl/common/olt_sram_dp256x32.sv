// Two-port 256x32 SRAM, write on port A, read on port B

module olt_sram_dp256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic [31:0] unused_port_a_data;
  logic [31:0] read_data_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Register the port B output with no logic in front, because the
  // macro's clock-to-output takes most of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_data;
    end
  end

  assign read_data = read_data_q;

endmodule
