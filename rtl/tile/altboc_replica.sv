// AltBOC eight-phase replica

module altboc_replica (
  input  logic [3:0]        code_early,
  input  logic [3:0]        code_prompt,
  input  logic [3:0]        code_late,
  input  logic [3:0]        code_noise,
  input  logic [2:0]        sp_early,
  input  logic [2:0]        sp_prompt,
  input  logic [2:0]        sp_late,
  input  logic [2:0]        sp_noise,

  output logic [11:0][2:0]  phase,
  output logic [11:0]       negate
);

  // Look up the eighth-turn phase k of the constant-envelope signal. The code
  // bits index the row as 8 aI + 4 aQ + 2 bI + bQ, and the row holds k for
  // subcarrier phases 0 to 7.
  function automatic logic [2:0] eight_phase(input logic [3:0] code, input logic [2:0] sp);
    logic [2:0] row [8];
    case (code)
      4'd0: row = '{3'd1, 3'd1, 3'd5, 3'd5, 3'd5, 3'd5, 3'd1, 3'd1};
      4'd1: row = '{3'd0, 3'd0, 3'd0, 3'd4, 3'd4, 3'd4, 3'd4, 3'd0};
      4'd2: row = '{3'd2, 3'd6, 3'd6, 3'd6, 3'd6, 3'd2, 3'd2, 3'd2};
      4'd3: row = '{3'd7, 3'd7, 3'd7, 3'd7, 3'd3, 3'd3, 3'd3, 3'd3};
      4'd4: row = '{3'd0, 3'd4, 3'd4, 3'd4, 3'd4, 3'd0, 3'd0, 3'd0};
      4'd5: row = '{3'd7, 3'd7, 3'd3, 3'd3, 3'd3, 3'd3, 3'd7, 3'd7};
      4'd6: row = '{3'd5, 3'd5, 3'd5, 3'd5, 3'd1, 3'd1, 3'd1, 3'd1};
      4'd7: row = '{3'd6, 3'd6, 3'd6, 3'd2, 3'd2, 3'd2, 3'd2, 3'd6};
      4'd8: row = '{3'd2, 3'd2, 3'd2, 3'd6, 3'd6, 3'd6, 3'd6, 3'd2};
      4'd9: row = '{3'd1, 3'd1, 3'd1, 3'd1, 3'd5, 3'd5, 3'd5, 3'd5};
      4'd10: row = '{3'd3, 3'd3, 3'd7, 3'd7, 3'd7, 3'd7, 3'd3, 3'd3};
      4'd11: row = '{3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4, 3'd4, 3'd4};
      4'd12: row = '{3'd3, 3'd3, 3'd3, 3'd3, 3'd7, 3'd7, 3'd7, 3'd7};
      4'd13: row = '{3'd6, 3'd2, 3'd2, 3'd2, 3'd2, 3'd6, 3'd6, 3'd6};
      4'd14: row = '{3'd4, 3'd4, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4};
      4'd15: row = '{3'd5, 3'd5, 3'd1, 3'd1, 3'd1, 3'd1, 3'd5, 3'd5};
    endcase
    return row[sp];
  endfunction

  // Full band early, prompt, late and noise
  assign phase[0]  = eight_phase(code_early, sp_early);
  assign phase[1]  = eight_phase(code_prompt, sp_prompt);
  assign phase[2]  = eight_phase(code_late, sp_late);
  assign phase[3]  = eight_phase(code_noise, sp_noise);
  assign negate[0] = 1'b0;
  assign negate[1] = 1'b0;
  assign negate[2] = 1'b0;
  assign negate[3] = 1'b0;

  // E5a lobe turns forward, pilot then data
  assign phase[4]  = 3'd0 - sp_early;
  assign phase[5]  = 3'd0 - sp_prompt;
  assign phase[6]  = 3'd0 - sp_late;
  assign phase[7]  = 3'd0 - sp_prompt;
  assign negate[4] = code_early[2];
  assign negate[5] = code_prompt[2];
  assign negate[6] = code_late[2];
  assign negate[7] = code_prompt[3];

  // E5b lobe turns back, pilot then data
  assign phase[8]   = sp_early;
  assign phase[9]   = sp_prompt;
  assign phase[10]  = sp_late;
  assign phase[11]  = sp_prompt;
  assign negate[8]  = code_early[0];
  assign negate[9]  = code_prompt[0];
  assign negate[10] = code_late[0];
  assign negate[11] = code_prompt[1];

endmodule
