// Pilot phase CORDIC and unwrap

module cordic_unwrap #(
  parameter int NUM_TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          job_valid,
  input  logic [2:0]                    job_chan,
  input  logic                          job_first,
  input  logic [10:0]                   job_tag,
  input  logic [27:0]                   job_ia,
  input  logic [27:0]                   job_qa,
  input  logic [27:0]                   job_ib,
  input  logic [27:0]                   job_qb,
  output logic                          job_taken,

  output logic                          busy,
  output logic                          result_valid,
  output logic [15:0]                   result_pa,
  output logic [15:0]                   result_pb,
  output logic [31:0]                   result_unwrapped,
  output logic [10:0]                   result_tag,
  input  logic                          result_taken
);

  localparam logic [3:0] ITERATIONS = 4'd15;
  localparam logic signed [23:0] FLOOR_BIAS = 24'sd4030464;

  typedef enum logic [3:0] {
    IDLE,
    RUN,
    DIFF,
    SCALE,
    MERGE,
    SUM,
    FLOOR,
    UPDATE
  } state_t;

  state_t                       state_q;
  logic                         gate_enable_q;
  logic                         state_enable_q;
  logic                         clk_cordic;
  logic                         clk_state;

  logic signed [30:0]           xa_q;
  logic signed [30:0]           ya_q;
  logic [15:0]                  angle_a_q;
  logic signed [30:0]           xb_q;
  logic signed [30:0]           yb_q;
  logic [15:0]                  angle_b_q;
  logic                         lobe_q;
  logic [3:0]                   iteration_q;
  logic                         add_valid_q;
  logic signed [30:0]           x_shift_q;
  logic signed [30:0]           y_shift_q;
  logic                         y_negative_q;
  logic [15:0]                  atan_q;

  logic signed [30:0]           x_pick;
  logic signed [30:0]           y_pick;
  logic [15:0]                  atan;
  logic signed [30:0]           x_add;
  logic signed [30:0]           y_add;
  logic [15:0]                  angle_add;
  logic signed [30:0]           x_next;
  logic signed [30:0]           y_next;
  logic [15:0]                  angle_next;

  logic [NUM_TILES-1:0]         chan_q;
  logic                         first_q;
  logic [10:0]                  tag_q;
  logic [15:0]                  wide_q;
  logic signed [15:0]           da_q;
  logic signed [15:0]           dw_q;
  logic signed [23:0]           dw_120_q;
  logic signed [23:0]           dw_5_q;
  logic signed [23:0]           narrow_term_q;
  logic signed [23:0]           wide_term_q;
  logic [6:0]                   cycles_q;
  logic signed [5:0]            whole_q;
  logic [31:0]                  partial_q;
  logic [5:0]                   third;
  logic [31:0]                  unwrapped_next;

  logic [15:0]                  pa_prev;
  logic [15:0]                  wide_prev;
  logic [31:0]                  unwrapped_prev;
  logic [NUM_TILES-1:0][15:0]   pa_prev_q;
  logic [NUM_TILES-1:0][15:0]   wide_prev_q;
  logic [NUM_TILES-1:0][31:0]   unwrapped_q;

  // Register the gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
      state_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= job_valid | (state_q != IDLE) | result_valid;
      state_enable_q <= (state_q == FLOOR);
    end
  end

  olt_clock_gate u_gate_cordic (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_cordic)
  );

  olt_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_enable_q),
    .test_enable (test_enable),
    .gated_clk   (clk_state)
  );

  // Take a job only in a cycle in which the gate is open, because the
  // collector clears its hold on the same edge.
  assign job_taken = (state_q == IDLE) & job_valid & gate_enable_q;
  assign busy = (state_q != IDLE);

  // Look up the arctangent
  always_comb begin
    case (iteration_q)
      4'd0: atan = 16'd8192;
      4'd1: atan = 16'd4836;
      4'd2: atan = 16'd2555;
      4'd3: atan = 16'd1297;
      4'd4: atan = 16'd651;
      4'd5: atan = 16'd326;
      4'd6: atan = 16'd163;
      4'd7: atan = 16'd81;
      4'd8: atan = 16'd41;
      4'd9: atan = 16'd20;
      4'd10: atan = 16'd10;
      4'd11: atan = 16'd5;
      4'd12: atan = 16'd3;
      4'd13: atan = 16'd1;
      4'd14: atan = 16'd1;
      default: atan = 16'd0;
    endcase
  end

  // Run both lobes through one two-stage iteration, shift then add, taking
  // turns, so that each stage holds half an iteration.
  assign x_pick = lobe_q ? xb_q : xa_q;
  assign y_pick = lobe_q ? yb_q : ya_q;
  assign x_add = lobe_q ? xa_q : xb_q;
  assign y_add = lobe_q ? ya_q : yb_q;
  assign angle_add = lobe_q ? angle_a_q : angle_b_q;

  always_comb begin
    if (!y_negative_q) begin
      x_next = x_add + y_shift_q;
      y_next = y_add - x_shift_q;
      angle_next = angle_add + atan_q;
    end else begin
      x_next = x_add - y_shift_q;
      y_next = y_add + x_shift_q;
      angle_next = angle_add - atan_q;
    end
  end

  // Shift the picked lobe
  always_ff @(posedge clk_cordic or negedge rst_n) begin
    if (!rst_n) begin
      x_shift_q <= '0;
      y_shift_q <= '0;
      y_negative_q <= 1'b0;
      atan_q <= '0;
    end else if (state_q == RUN) begin
      x_shift_q <= x_pick >>> iteration_q;
      y_shift_q <= y_pick >>> iteration_q;
      y_negative_q <= y_pick[30];
      atan_q <= atan;
    end
  end

  // Load the lobes, then add
  always_ff @(posedge clk_cordic or negedge rst_n) begin
    if (!rst_n) begin
      xa_q <= '0;
      ya_q <= '0;
      angle_a_q <= '0;
      xb_q <= '0;
      yb_q <= '0;
      angle_b_q <= '0;
    end else if (job_taken) begin
      xa_q <= job_ia[27] ? -31'(signed'(job_ia)) : 31'(signed'(job_ia));
      ya_q <= job_ia[27] ? -31'(signed'(job_qa)) : 31'(signed'(job_qa));
      angle_a_q <= job_ia[27] ? 16'h8000 : 16'h0000;
      xb_q <= job_ib[27] ? -31'(signed'(job_ib)) : 31'(signed'(job_ib));
      yb_q <= job_ib[27] ? -31'(signed'(job_qb)) : 31'(signed'(job_qb));
      angle_b_q <= job_ib[27] ? 16'h8000 : 16'h0000;
    end else if (state_q == RUN && add_valid_q) begin
      if (lobe_q) begin
        xa_q <= x_next;
        ya_q <= y_next;
        angle_a_q <= angle_next;
      end else begin
        xb_q <= x_next;
        yb_q <= y_next;
        angle_b_q <= angle_next;
      end
    end
  end

  // Divide by 3, exact for 0 to 127
  assign third = 6'((15'(cycles_q) * 15'd171) >> 9);

  // Select the channel's unwrap state
  always_comb begin
    pa_prev = '0;
    wide_prev = '0;
    unwrapped_prev = '0;
    for (int c = 0; c < NUM_TILES; c++) begin
      if (chan_q[c]) begin
        pa_prev = pa_prev_q[c];
        wide_prev = wide_prev_q[c];
        unwrapped_prev = unwrapped_q[c];
      end
    end
  end

  assign unwrapped_next = first_q ? {16'd0, angle_a_q} : partial_q + {16'(whole_q), 16'd0};

  // Sequence both runs and the unwrap steps
  always_ff @(posedge clk_cordic or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      lobe_q <= 1'b0;
      iteration_q <= '0;
      add_valid_q <= 1'b0;
      chan_q <= '0;
      first_q <= 1'b0;
      tag_q <= '0;
      wide_q <= '0;
      da_q <= '0;
      dw_q <= '0;
      dw_120_q <= '0;
      dw_5_q <= '0;
      narrow_term_q <= '0;
      wide_term_q <= '0;
      cycles_q <= '0;
      whole_q <= '0;
      partial_q <= '0;
      result_valid <= 1'b0;
      result_pa <= '0;
      result_pb <= '0;
      result_unwrapped <= '0;
      result_tag <= '0;
    end else begin
      if (result_taken) begin
        result_valid <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (job_taken) begin
            for (int c = 0; c < NUM_TILES; c++) begin
              chan_q[c] <= (job_chan == 3'(c));
            end
            first_q <= job_first;
            tag_q <= job_tag;
            lobe_q <= 1'b0;
            iteration_q <= '0;
            add_valid_q <= 1'b0;
            state_q <= RUN;
          end
        end
        RUN: begin
          lobe_q <= ~lobe_q;
          add_valid_q <= 1'b1;
          if (lobe_q) begin
            iteration_q <= iteration_q + 4'd1;
          end
          if (!lobe_q && iteration_q == ITERATIONS) begin
            state_q <= DIFF;
          end
        end
        DIFF: begin
          wide_q <= angle_b_q - angle_a_q;
          da_q <= angle_a_q - pa_prev;
          dw_q <= (angle_b_q - angle_a_q) - wide_prev;
          state_q <= SCALE;
        end
        SCALE: begin
          dw_120_q <= (24'(dw_q) <<< 7) - (24'(dw_q) <<< 3);
          dw_5_q <= (24'(dw_q) <<< 2) + 24'(dw_q);
          narrow_term_q <= FLOOR_BIAS - (24'(da_q) <<< 1) - 24'(da_q);
          state_q <= MERGE;
        end
        MERGE: begin
          wide_term_q <= dw_120_q - dw_5_q;
          state_q <= SUM;
        end
        SUM: begin
          cycles_q <= 7'((wide_term_q + narrow_term_q) >>> 16);
          partial_q <= unwrapped_prev + 32'(da_q);
          state_q <= FLOOR;
        end
        FLOOR: begin
          whole_q <= third - 6'd20;
          state_q <= UPDATE;
        end
        UPDATE: begin
          result_valid <= 1'b1;
          result_pa <= angle_a_q;
          result_pb <= angle_b_q;
          result_unwrapped <= unwrapped_next;
          result_tag <= tag_q;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Update the channel's unwrap state
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      pa_prev_q <= '0;
      wide_prev_q <= '0;
      unwrapped_q <= '0;
    end else if (state_q == UPDATE) begin
      for (int c = 0; c < NUM_TILES; c++) begin
        if (chan_q[c]) begin
          pa_prev_q[c] <= angle_a_q;
          wide_prev_q[c] <= wide_q;
          unwrapped_q[c] <= unwrapped_next;
        end
      end
    end
  end

  // Check that each result is written before the next one is made
  a_result_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    (state_q == UPDATE) |-> (!result_valid || result_taken)
  );

endmodule
