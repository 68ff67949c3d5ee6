// Clock-gate probe of the RTL

`timescale 1ns/1ps

module gate_probe;

  // Take each tile's clock pin and the output of its channel gate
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
    .tile_clock     ({olt_tb.dut.g_tile[4].u_tile.clk_core,
                      olt_tb.dut.g_tile[3].u_tile.clk_core,
                      olt_tb.dut.g_tile[2].u_tile.clk_core,
                      olt_tb.dut.g_tile[1].u_tile.clk_core,
                      olt_tb.dut.g_tile[0].u_tile.clk_core}),
    .channel_clock  ({olt_tb.dut.g_tile[4].u_tile.u_gate_channel.u_cell.GCLK,
                      olt_tb.dut.g_tile[3].u_tile.u_gate_channel.u_cell.GCLK,
                      olt_tb.dut.g_tile[2].u_tile.u_gate_channel.u_cell.GCLK,
                      olt_tb.dut.g_tile[1].u_tile.u_gate_channel.u_cell.GCLK,
                      olt_tb.dut.g_tile[0].u_tile.u_gate_channel.u_cell.GCLK})
  );

  initial
    $display("gates: watching the upper-half, model and chip gates of 5 tiles");

  // Take each tile's fine gates at their cell pins, and each gate's need from
  // the data its enable is decoded from
  for (genvar t = 0; t < 5; t++) begin : g_tile
    logic [26:0] fine_clock;
    logic [26:0] fine_gated;
    logic [26:0] fine_need;

    for (genvar n = 0; n < 12; n++) begin : g_correlator
      assign fine_clock[2 * n]     = olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.u_gate_high_i.u_cell.CLK;
      assign fine_clock[2 * n + 1] = olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.u_gate_high_q.u_cell.CLK;
      assign fine_gated[2 * n]     = olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.u_gate_high_i.u_cell.GCLK;
      assign fine_gated[2 * n + 1] = olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.u_gate_high_q.u_cell.GCLK;

      // Open on a clear, or when the low half's carry differs from the term's sign
      assign fine_need[2 * n] =
        olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.clear
        | (olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.low_sum_i[11]
           ^ olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.rotated_i[9]);
      assign fine_need[2 * n + 1] =
        olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.clear
        | (olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.low_sum_q[11]
           ^ olt_tb.dut.g_tile[t].u_tile.u_correlators.g_correlator[n].u_correlator.rotated_q[9]);
    end

    // Open the model gates on a load, or when the low frequency half's carry
    // differs from the rate's sign
    assign fine_clock[24] = olt_tb.dut.g_tile[t].u_tile.u_carrier.u_gate_model.u_cell.CLK;
    assign fine_gated[24] = olt_tb.dut.g_tile[t].u_tile.u_carrier.u_gate_model.u_cell.GCLK;
    assign fine_need[24]  = olt_tb.dut.g_tile[t].u_tile.u_carrier.load
                            | (olt_tb.dut.g_tile[t].u_tile.u_carrier.frequency_carry
                               ^ olt_tb.dut.g_tile[t].u_tile.u_carrier.rate_now[31]);

    assign fine_clock[25] = olt_tb.dut.g_tile[t].u_tile.u_code_nco.u_gate_model.u_cell.CLK;
    assign fine_gated[25] = olt_tb.dut.g_tile[t].u_tile.u_code_nco.u_gate_model.u_cell.GCLK;
    assign fine_need[25]  = olt_tb.dut.g_tile[t].u_tile.u_code_nco.load
                            | (olt_tb.dut.g_tile[t].u_tile.u_code_nco.frequency_carry
                               ^ olt_tb.dut.g_tile[t].u_tile.u_code_nco.rate_now[31]);

    // Open the chip gate on a chip advance or a start tag
    assign fine_clock[26] = olt_tb.dut.g_tile[t].u_tile.u_gate_chip.u_cell.CLK;
    assign fine_gated[26] = olt_tb.dut.g_tile[t].u_tile.u_gate_chip.u_cell.GCLK;
    assign fine_need[26]  = olt_tb.dut.g_tile[t].u_tile.u_code_nco.chip_advance
                            | olt_tb.dut.g_tile[t].u_tile.u_input.tag_start;

    fine_gate_watch #(
      .TILE (t)
    ) fine_watch (
      .clk_core    (olt_tb.clk_core),
      .test_mode   (olt_tb.dut.g_tile[t].u_tile.test_mode),
      .scan_en     (olt_tb.dut.g_tile[t].u_tile.scan_en),
      .clock       (fine_clock),
      .gated_clock (fine_gated),
      .need        (fine_need)
    );
  end

endmodule

// Bind the probe from outside, so that the testbench's own files never reach into the design
bind olt_tb gate_probe u_gate_probe ();
