// Secondary code index

module secondary_code #(
  parameter int WIDTH  = 5,
  parameter int LENGTH = 20
) (
  input  logic              clk_chip,
  input  logic              clk_channel,
  input  logic              rst_n,

  input  logic              start,
  input  logic              advance,
  input  logic [LENGTH-1:0] code,
  input  logic [WIDTH-1:0]  start_index,
  input  logic              start_bit,
  input  logic              start_bit_next,

  output logic              chip_bit
);

  localparam int               SPAN = 1 << WIDTH;
  localparam logic [WIDTH-1:0] LAST = WIDTH'(LENGTH - 1);

  logic [SPAN-1:0]  padded;
  logic [WIDTH-1:0] index;
  logic [WIDTH-1:0] index_now;
  logic [WIDTH-1:0] index_next;
  logic [WIDTH-1:0] index_ahead;
  logic             current;
  logic             upcoming;
  logic             upcoming_now;

  // Select the start index and its bits at a start
  assign index_now    = start ? start_index : index;
  assign chip_bit     = start ? start_bit : current;
  assign upcoming_now = start ? start_bit_next : upcoming;

  // Wrap at the last chip, or at the top of the index range
  assign index_next = (index_now == LAST) ? '0 : index_now + 1'b1;

  // Step at the end of the primary code
  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      index   <= '0;
      current <= 1'b0;
    end else if (advance) begin
      index   <= index_next;
      current <= upcoming_now;
    end else begin
      index   <= index_now;
      current <= chip_bit;
    end
  end

  // Read 0 past the code length
  assign padded      = SPAN'(code);
  assign index_ahead = (index == LAST) ? '0 : index + 1'b1;

  // Follow the bit after the index every cycle. It trails a change of the
  // index by one cycle, which is safe because the next end of the primary
  // code is at least 10,230 samples away. A start loads it directly.
  always_ff @(posedge clk_channel or negedge rst_n) begin
    if (!rst_n) begin
      upcoming <= 1'b0;
    end else begin
      upcoming <= start ? start_bit_next : padded[index_ahead];
    end
  end

endmodule
