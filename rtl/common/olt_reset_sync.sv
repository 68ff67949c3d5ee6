// Reset synchronizer

module olt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the reset comes straight from the port, so that the tester
  // controls it directly.
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
