// Tile sample input and pipeline control

module tile_input (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic [3:0]       smp_i,
  input  logic [3:0]       smp_q,
  input  logic             smp_valid,
  input  logic             smp_epoch,
  input  logic             epoch_run,
  input  logic             epoch_start,
  input  logic             epoch_load,

  output logic [3:0]       sample_i,
  output logic [3:0]       sample_q,
  output logic             tag_start,
  output logic             tag_load,
  output logic             running,

  output logic             channel_enable,
  output logic             carrier_enable,
  output logic             code_enable,
  output logic [2:0]       rotate_enable,
  output logic [2:0]       accumulate_enable,
  output logic             snapshot_enable,
  output logic [2:0]       accumulate_clear
);

  logic       valid;
  logic       epoch;
  logic       run;
  logic       start;
  logic       load;
  logic       tag;
  logic       run_now;
  logic [2:0] rotate_active;
  logic       rotate_snapshot;
  logic       rotate_clear;
  logic       keep_open;

  // Capture the broadcast pins with no logic ahead of the flops
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_i       <= '0;
      sample_q       <= '0;
      valid          <= 1'b0;
      epoch          <= 1'b0;
      run            <= 1'b0;
      start          <= 1'b0;
      load           <= 1'b0;
      carrier_enable <= 1'b0;
      code_enable    <= 1'b0;
    end else begin
      sample_i       <= smp_i;
      sample_q       <= smp_q;
      valid          <= smp_valid;
      epoch          <= smp_epoch;
      run            <= epoch_run;
      start          <= epoch_start;
      load           <= epoch_load;
      carrier_enable <= smp_valid;
      code_enable    <= smp_valid;
    end
  end

  // Decode the tag for the sample in the input register
  assign tag       = valid & epoch;
  assign run_now   = tag ? run : running;
  assign tag_start = tag & start;
  assign tag_load  = tag & load;

  // Track the run state and the second stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      rotate_active   <= '0;
      rotate_snapshot <= 1'b0;
      rotate_clear    <= 1'b0;
      keep_open       <= 1'b0;
    end else begin
      running         <= run_now;
      rotate_active   <= {3{valid & run_now}};
      rotate_snapshot <= tag & running;
      rotate_clear    <= tag & run;
      keep_open       <= run_now | rotate_active[0] | rotate_snapshot;
    end
  end

  assign rotate_enable = rotate_active;

  // Track the third stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_enable <= '0;
      snapshot_enable   <= 1'b0;
      accumulate_clear  <= '0;
    end else begin
      accumulate_enable <= rotate_active;
      snapshot_enable   <= rotate_snapshot;
      accumulate_clear  <= {3{rotate_clear}};
    end
  end

  // Open the channel for a start tag in the input register, and keep it
  // open while the channel runs and until the last sample has drained.
  assign channel_enable = keep_open | (epoch & run);

endmodule
