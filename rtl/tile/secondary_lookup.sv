// Secondary code bit lookup

module secondary_lookup #(
  parameter int WIDTH  = 5,
  parameter int LENGTH = 20
) (
  input  logic [LENGTH-1:0] code,
  input  logic [WIDTH-1:0]  index,
  output logic              chip_bit,
  output logic              chip_bit_next
);

  localparam int               SPAN = 1 << WIDTH;
  localparam logic [WIDTH-1:0] LAST = WIDTH'(LENGTH - 1);

  logic [SPAN-1:0]  padded;
  logic [WIDTH-1:0] index_next;

  // Read 0 past the code length
  assign padded = SPAN'(code);

  // Wrap at the last chip, or at the top of the index range
  assign index_next    = (index == LAST) ? '0 : index + 1'b1;
  assign chip_bit      = padded[index];
  assign chip_bit_next = padded[index_next];

endmodule
