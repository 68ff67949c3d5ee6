// Snapshot bank

module tile_dump (
  input  logic              clk_snapshot,
  input  logic              rst_n,

  input  logic [23:0][27:0] sums,
  input  logic [4:0]        read_index,
  output logic [27:0]       read_word
);

  logic [23:0][27:0] snapshot;

  // Take the finished sums at the tag, enabled by the clock gate alone
  always_ff @(posedge clk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= sums;
    end
  end

  // Read a word in record order
  assign read_word = (read_index < 5'd24) ? snapshot[read_index] : '0;

endmodule
