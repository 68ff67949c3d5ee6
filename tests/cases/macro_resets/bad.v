// Model memories behind registers, three of them with a live reset or set

module olt_top(clk_core, rst_core_n, reg_wdata, dump_data);
  input clk_core;
  input rst_core_n;
  input [3:0] reg_wdata;
  output [3:0] dump_data;
  wire core_rst_n;
  wire sync_q;
  wire tie_one;
  wire tie_zero;
  wire \u_mdl_feeder.rst_keep ;
  wire [7:0] address_q;
  wire [7:0] address_d;
  wire half_q;
  wire half_d;
  wire \u_mdl_feeder.half_n ;
  wire [3:0] data_q;
  wire [3:0] data_d;
  wire [3:0] data_pin;
  wire select_q;
  wire read_q;
  wire _000_;
  wire _001_;
  wire [63:0] carrier_dout;
  wire [63:0] code_dout;

  // core reset synchronizer, reset live as it must be
  sg13g2_dfrbpq_1 \u_core_reset.stage[0]$_DFF_PN0_  (.Q(sync_q), .CLK(clk_core), .D(tie_one), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_core_reset.stage[1]$_DFF_PN0_  (.Q(core_rst_n), .CLK(clk_core), .D(sync_q), .RESET_B(rst_core_n));

  // constants
  sg13g2_tiehi _100_ (.L_HI(tie_one));
  sg13g2_tielo _101_ (.L_LO(tie_zero));
  assign \u_mdl_feeder.rst_keep  = tie_one;

  // address, tied high three ways but for bit 5
  sg13g2_dfrbpq_1 \u_mdl_feeder.address_q[0]$_DFFE_PP_  (.Q(address_q[0]), .CLK(clk_core), .D(address_d[0]), .RESET_B(tie_one));
  sg13g2_dfrbpq_1 \u_mdl_feeder.address_q[1]$_DFFE_PP_  (.Q(address_q[1]), .CLK(clk_core), .D(address_d[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_mdl_feeder.address_q[2]$_DFFE_PP_  (.Q(address_q[2]), .CLK(clk_core), .D(address_d[2]), .RESET_B(\u_mdl_feeder.rst_keep ));
  sg13g2_dfrbpq_1 \u_mdl_feeder.address_q[3]$_DFFE_PP_  (.Q(address_q[3]), .CLK(clk_core), .D(address_d[3]), .RESET_B(tie_one));
  sg13g2_dfrbp_1 \u_mdl_feeder.address_q[4]$_DFFE_PP_  (.Q(address_q[4]), .Q_N(), .CLK(clk_core), .D(address_d[4]), .RESET_B(tie_one));
  sg13g2_dfrbpq_1 \u_mdl_feeder.address_q[5]$_DFFE_PP_  (.Q(address_q[5]), .CLK(clk_core), .D(address_d[5]), .RESET_B(core_rst_n));
  sg13g2_sdfrbpq_1 \u_mdl_feeder.address_q[6]$_DFFE_PP_  (.Q(address_q[6]), .CLK(clk_core), .RESET_B(tie_one),
    .SCD(address_q[5]), .D(address_d[6]), .SCE(tie_zero));
  sg13g2_dfrbpq_1 \u_mdl_feeder.address_q[7]$_DFFE_PP_  (.Q(address_q[7]), .CLK(clk_core), .D(address_d[7]), .RESET_B(tie_one));

  // mask half, inverted for the lower word
  sg13g2_dfrbpq_1 \u_mdl_feeder.half_q$_DFFE_PP_  (.Q(half_q), .CLK(clk_core), .D(half_d), .RESET_B(tie_one));
  sg13g2_inv_1 _102_ (.A(half_q), .Y(\u_mdl_feeder.half_n ));

  // data, through a buffer and a multiplexer; bit 2 has a live set and the select a live reset
  sg13g2_dfrbpq_1 \u_mdl_feeder.data_q[0]$_DFFE_PP_  (.Q(data_q[0]), .CLK(clk_core), .D(data_d[0]), .RESET_B(tie_one));
  sg13g2_dfrbpq_1 \u_mdl_feeder.data_q[1]$_DFFE_PP_  (.Q(data_q[1]), .CLK(clk_core), .D(data_d[1]), .RESET_B(tie_one));
  sg13g2_sdfbbp_1 \u_mdl_feeder.data_q[2]$_DFFE_PP_  (.Q(data_q[2]), .Q_N(), .CLK(clk_core), .D(data_d[2]),
    .RESET_B(tie_one), .SET_B(core_rst_n), .SCD(data_q[1]), .SCE(tie_zero));
  sg13g2_dfrbpq_1 \u_mdl_feeder.data_q[3]$_DFFE_PP_  (.Q(data_q[3]), .CLK(clk_core), .D(data_d[3]), .RESET_B(tie_one));
  sg13g2_dfrbpq_1 \u_mdl_feeder.select_q$_DFFE_PP_  (.Q(select_q), .CLK(clk_core), .D(half_d), .RESET_B(rst_core_n));
  sg13g2_buf_1 _103_ (.A(data_q[0]), .X(data_pin[0]));
  sg13g2_mux2_1 _104_ (.A0(data_q[1]), .A1(data_q[2]), .S(select_q), .X(data_pin[1]));
  assign data_pin[3:2] = data_q[3:2];

  // next-state logic, behind the registers and never traced
  sg13g2_xor2_1 _105_ (.A(reg_wdata[0]), .B(address_q[0]), .X(_000_));
  sg13g2_nand2_1 _106_ (.A(reg_wdata[1]), .B(_000_), .Y(_001_));
  assign address_d = { _001_, _000_, reg_wdata[3:0], _001_, _000_ };
  assign half_d = reg_wdata[2];
  assign data_d = reg_wdata;

  // read enable, reset live, on a pin that is not traced
  sg13g2_dfrbpq_1 \u_mdl_feeder.read_q$_DFF_PN0_  (.Q(read_q), .CLK(clk_core), .D(half_d), .RESET_B(core_rst_n));

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_mdl_feeder.u_mdl_carrier.u_macro  (
    .A_CLK(clk_core),
    .A_MEN(read_q),
    .A_WEN(tie_zero),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_BM({ {32{half_q}}, {32{\u_mdl_feeder.half_n }} }),
    .A_DIN({ 8{ data_pin[3:0], data_pin[3], data_pin[2], data_pin[1], data_pin[0] } }),
    .A_DLY(tie_one),
    .A_DOUT(carrier_dout),
    .A_BIST_EN(tie_zero),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_mdl_feeder.u_mdl_code.u_macro  (
    .A_CLK(clk_core),
    .A_MEN(read_q),
    .A_WEN(tie_zero),
    .A_REN(read_q),
    .A_ADDR({ address_q[7:4], address_q[3], address_q[2:0] }),
    .A_BM({ {32{half_q}}, {32{\u_mdl_feeder.half_n }} }),
    .A_DIN({ 16{ data_pin } }),
    .A_DLY(tie_one),
    .A_DOUT(code_dout),
    .A_BIST_EN(tie_zero),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0)
  );

  // a tile, a black box whose pins are never traced
  olt_tile \g_tile[0].u_tile  (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .ctl_wdata({ 28'h0, data_pin }),
    .ctl_rdata(),
    .scan_out()
  );

  assign dump_data = carrier_dout[3:0];
endmodule
