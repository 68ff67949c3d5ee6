// Clock-gate probe of the layout netlists

`timescale 1ns/1ps

module gate_probe;

  // Name the tile instances and channel gates as the layout netlists do
  gate_watch watch (
    .clk_core       (olt_tb.clk_core),
    .rst_core_n     (olt_tb.rst_core_n),
    .clk_reg        (olt_tb.clk_reg),
    .test_mode      (olt_tb.power_up_bypass),
    .setup_released (olt_tb.setup_released),
    .boundaries     (olt_tb.boundaries),
    .reg_req        (olt_tb.reg_req),
    .reg_we         (olt_tb.reg_we),
    .reg_addr       (olt_tb.reg_addr),
    .reg_wdata      (olt_tb.reg_wdata),
    .reg_ack        (olt_tb.reg_ack),
    .tile_clock     ({olt_tb.dut.\g_tile[4].u_tile .clk_core,
                      olt_tb.dut.\g_tile[3].u_tile .clk_core,
                      olt_tb.dut.\g_tile[2].u_tile .clk_core,
                      olt_tb.dut.\g_tile[1].u_tile .clk_core,
                      olt_tb.dut.\g_tile[0].u_tile .clk_core}),
    .channel_clock  ({olt_tb.dut.\g_tile[4].u_tile .\u_gate_channel.u_cell .GCLK,
                      olt_tb.dut.\g_tile[3].u_tile .\u_gate_channel.u_cell .GCLK,
                      olt_tb.dut.\g_tile[2].u_tile .\u_gate_channel.u_cell .GCLK,
                      olt_tb.dut.\g_tile[1].u_tile .\u_gate_channel.u_cell .GCLK,
                      olt_tb.dut.\g_tile[0].u_tile .\u_gate_channel.u_cell .GCLK})
  );

endmodule

// Bind the probe from outside, so that the testbench's own files never reach into the design
bind olt_tb gate_probe u_gate_probe ();
