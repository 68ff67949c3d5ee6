// Carrier sine and cosine table

module carrier_table (
  input  logic [5:0]        phase,
  output logic signed [5:0] cosine,
  output logic signed [5:0] sine,
  output logic signed [6:0] cos_plus_sin,
  output logic signed [6:0] cos_minus_sin
);

  // Look up round(31 cos) over 64 steps of a cycle
  always_comb begin
    case (phase)
      6'd0: cosine = 6'sd31;
      6'd1: cosine = 6'sd31;
      6'd2: cosine = 6'sd30;
      6'd3: cosine = 6'sd30;
      6'd4: cosine = 6'sd29;
      6'd5: cosine = 6'sd27;
      6'd6: cosine = 6'sd26;
      6'd7: cosine = 6'sd24;
      6'd8: cosine = 6'sd22;
      6'd9: cosine = 6'sd20;
      6'd10: cosine = 6'sd17;
      6'd11: cosine = 6'sd15;
      6'd12: cosine = 6'sd12;
      6'd13: cosine = 6'sd9;
      6'd14: cosine = 6'sd6;
      6'd15: cosine = 6'sd3;
      6'd16: cosine = 6'sd0;
      6'd17: cosine = -6'sd3;
      6'd18: cosine = -6'sd6;
      6'd19: cosine = -6'sd9;
      6'd20: cosine = -6'sd12;
      6'd21: cosine = -6'sd15;
      6'd22: cosine = -6'sd17;
      6'd23: cosine = -6'sd20;
      6'd24: cosine = -6'sd22;
      6'd25: cosine = -6'sd24;
      6'd26: cosine = -6'sd26;
      6'd27: cosine = -6'sd27;
      6'd28: cosine = -6'sd29;
      6'd29: cosine = -6'sd30;
      6'd30: cosine = -6'sd30;
      6'd31: cosine = -6'sd31;
      6'd32: cosine = -6'sd31;
      6'd33: cosine = -6'sd31;
      6'd34: cosine = -6'sd30;
      6'd35: cosine = -6'sd30;
      6'd36: cosine = -6'sd29;
      6'd37: cosine = -6'sd27;
      6'd38: cosine = -6'sd26;
      6'd39: cosine = -6'sd24;
      6'd40: cosine = -6'sd22;
      6'd41: cosine = -6'sd20;
      6'd42: cosine = -6'sd17;
      6'd43: cosine = -6'sd15;
      6'd44: cosine = -6'sd12;
      6'd45: cosine = -6'sd9;
      6'd46: cosine = -6'sd6;
      6'd47: cosine = -6'sd3;
      6'd48: cosine = 6'sd0;
      6'd49: cosine = 6'sd3;
      6'd50: cosine = 6'sd6;
      6'd51: cosine = 6'sd9;
      6'd52: cosine = 6'sd12;
      6'd53: cosine = 6'sd15;
      6'd54: cosine = 6'sd17;
      6'd55: cosine = 6'sd20;
      6'd56: cosine = 6'sd22;
      6'd57: cosine = 6'sd24;
      6'd58: cosine = 6'sd26;
      6'd59: cosine = 6'sd27;
      6'd60: cosine = 6'sd29;
      6'd61: cosine = 6'sd30;
      6'd62: cosine = 6'sd30;
      6'd63: cosine = 6'sd31;
    endcase
  end

  // Look up round(31 sin) over 64 steps of a cycle
  always_comb begin
    case (phase)
      6'd0: sine = 6'sd0;
      6'd1: sine = 6'sd3;
      6'd2: sine = 6'sd6;
      6'd3: sine = 6'sd9;
      6'd4: sine = 6'sd12;
      6'd5: sine = 6'sd15;
      6'd6: sine = 6'sd17;
      6'd7: sine = 6'sd20;
      6'd8: sine = 6'sd22;
      6'd9: sine = 6'sd24;
      6'd10: sine = 6'sd26;
      6'd11: sine = 6'sd27;
      6'd12: sine = 6'sd29;
      6'd13: sine = 6'sd30;
      6'd14: sine = 6'sd30;
      6'd15: sine = 6'sd31;
      6'd16: sine = 6'sd31;
      6'd17: sine = 6'sd31;
      6'd18: sine = 6'sd30;
      6'd19: sine = 6'sd30;
      6'd20: sine = 6'sd29;
      6'd21: sine = 6'sd27;
      6'd22: sine = 6'sd26;
      6'd23: sine = 6'sd24;
      6'd24: sine = 6'sd22;
      6'd25: sine = 6'sd20;
      6'd26: sine = 6'sd17;
      6'd27: sine = 6'sd15;
      6'd28: sine = 6'sd12;
      6'd29: sine = 6'sd9;
      6'd30: sine = 6'sd6;
      6'd31: sine = 6'sd3;
      6'd32: sine = 6'sd0;
      6'd33: sine = -6'sd3;
      6'd34: sine = -6'sd6;
      6'd35: sine = -6'sd9;
      6'd36: sine = -6'sd12;
      6'd37: sine = -6'sd15;
      6'd38: sine = -6'sd17;
      6'd39: sine = -6'sd20;
      6'd40: sine = -6'sd22;
      6'd41: sine = -6'sd24;
      6'd42: sine = -6'sd26;
      6'd43: sine = -6'sd27;
      6'd44: sine = -6'sd29;
      6'd45: sine = -6'sd30;
      6'd46: sine = -6'sd30;
      6'd47: sine = -6'sd31;
      6'd48: sine = -6'sd31;
      6'd49: sine = -6'sd31;
      6'd50: sine = -6'sd30;
      6'd51: sine = -6'sd30;
      6'd52: sine = -6'sd29;
      6'd53: sine = -6'sd27;
      6'd54: sine = -6'sd26;
      6'd55: sine = -6'sd24;
      6'd56: sine = -6'sd22;
      6'd57: sine = -6'sd20;
      6'd58: sine = -6'sd17;
      6'd59: sine = -6'sd15;
      6'd60: sine = -6'sd12;
      6'd61: sine = -6'sd9;
      6'd62: sine = -6'sd6;
      6'd63: sine = -6'sd3;
    endcase
  end

  // Form the sum and difference for the rotated mixer outputs
  assign cos_plus_sin  = 7'(cosine) + 7'(sine);
  assign cos_minus_sin = 7'(cosine) - 7'(sine);

endmodule
