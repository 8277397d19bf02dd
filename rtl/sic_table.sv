// Sine and cosine of an 8-bit phase from a quarter-wave table.
module sic_table (
  input  logic [7:0] index,               // 256 points per turn
  output logic [6:0] cosine_magnitude,    // at most 127
  output logic       cosine_negative,
  output logic [6:0] sine_magnitude,
  output logic       sine_negative
);

  function automatic logic [6:0] quarter(input logic [6:0] step);
    case (step)
      7'd0: quarter = 7'd0;
      7'd1: quarter = 7'd3;
      7'd2: quarter = 7'd6;
      7'd3: quarter = 7'd9;
      7'd4: quarter = 7'd12;
      7'd5: quarter = 7'd16;
      7'd6: quarter = 7'd19;
      7'd7: quarter = 7'd22;
      7'd8: quarter = 7'd25;
      7'd9: quarter = 7'd28;
      7'd10: quarter = 7'd31;
      7'd11: quarter = 7'd34;
      7'd12: quarter = 7'd37;
      7'd13: quarter = 7'd40;
      7'd14: quarter = 7'd43;
      7'd15: quarter = 7'd46;
      7'd16: quarter = 7'd49;
      7'd17: quarter = 7'd51;
      7'd18: quarter = 7'd54;
      7'd19: quarter = 7'd57;
      7'd20: quarter = 7'd60;
      7'd21: quarter = 7'd63;
      7'd22: quarter = 7'd65;
      7'd23: quarter = 7'd68;
      7'd24: quarter = 7'd71;
      7'd25: quarter = 7'd73;
      7'd26: quarter = 7'd76;
      7'd27: quarter = 7'd78;
      7'd28: quarter = 7'd81;
      7'd29: quarter = 7'd83;
      7'd30: quarter = 7'd85;
      7'd31: quarter = 7'd88;
      7'd32: quarter = 7'd90;
      7'd33: quarter = 7'd92;
      7'd34: quarter = 7'd94;
      7'd35: quarter = 7'd96;
      7'd36: quarter = 7'd98;
      7'd37: quarter = 7'd100;
      7'd38: quarter = 7'd102;
      7'd39: quarter = 7'd104;
      7'd40: quarter = 7'd106;
      7'd41: quarter = 7'd107;
      7'd42: quarter = 7'd109;
      7'd43: quarter = 7'd111;
      7'd44: quarter = 7'd112;
      7'd45: quarter = 7'd113;
      7'd46: quarter = 7'd115;
      7'd47: quarter = 7'd116;
      7'd48: quarter = 7'd117;
      7'd49: quarter = 7'd118;
      7'd50: quarter = 7'd120;
      7'd51: quarter = 7'd121;
      7'd52: quarter = 7'd122;
      7'd53: quarter = 7'd122;
      7'd54: quarter = 7'd123;
      7'd55: quarter = 7'd124;
      7'd56: quarter = 7'd125;
      7'd57: quarter = 7'd125;
      7'd58: quarter = 7'd126;
      7'd59: quarter = 7'd126;
      7'd60: quarter = 7'd126;
      7'd61: quarter = 7'd127;
      7'd62: quarter = 7'd127;
      7'd63: quarter = 7'd127;
      7'd64: quarter = 7'd127;
      default: quarter = 7'd0;
    endcase
  endfunction

  // quarter(step + 1), so that a mirrored step needs no adder
  function automatic logic [6:0] quarter_next(input logic [5:0] step);
    case (step)
      6'd0: quarter_next = 7'd3;
      6'd1: quarter_next = 7'd6;
      6'd2: quarter_next = 7'd9;
      6'd3: quarter_next = 7'd12;
      6'd4: quarter_next = 7'd16;
      6'd5: quarter_next = 7'd19;
      6'd6: quarter_next = 7'd22;
      6'd7: quarter_next = 7'd25;
      6'd8: quarter_next = 7'd28;
      6'd9: quarter_next = 7'd31;
      6'd10: quarter_next = 7'd34;
      6'd11: quarter_next = 7'd37;
      6'd12: quarter_next = 7'd40;
      6'd13: quarter_next = 7'd43;
      6'd14: quarter_next = 7'd46;
      6'd15: quarter_next = 7'd49;
      6'd16: quarter_next = 7'd51;
      6'd17: quarter_next = 7'd54;
      6'd18: quarter_next = 7'd57;
      6'd19: quarter_next = 7'd60;
      6'd20: quarter_next = 7'd63;
      6'd21: quarter_next = 7'd65;
      6'd22: quarter_next = 7'd68;
      6'd23: quarter_next = 7'd71;
      6'd24: quarter_next = 7'd73;
      6'd25: quarter_next = 7'd76;
      6'd26: quarter_next = 7'd78;
      6'd27: quarter_next = 7'd81;
      6'd28: quarter_next = 7'd83;
      6'd29: quarter_next = 7'd85;
      6'd30: quarter_next = 7'd88;
      6'd31: quarter_next = 7'd90;
      6'd32: quarter_next = 7'd92;
      6'd33: quarter_next = 7'd94;
      6'd34: quarter_next = 7'd96;
      6'd35: quarter_next = 7'd98;
      6'd36: quarter_next = 7'd100;
      6'd37: quarter_next = 7'd102;
      6'd38: quarter_next = 7'd104;
      6'd39: quarter_next = 7'd106;
      6'd40: quarter_next = 7'd107;
      6'd41: quarter_next = 7'd109;
      6'd42: quarter_next = 7'd111;
      6'd43: quarter_next = 7'd112;
      6'd44: quarter_next = 7'd113;
      6'd45: quarter_next = 7'd115;
      6'd46: quarter_next = 7'd116;
      6'd47: quarter_next = 7'd117;
      6'd48: quarter_next = 7'd118;
      6'd49: quarter_next = 7'd120;
      6'd50: quarter_next = 7'd121;
      6'd51: quarter_next = 7'd122;
      6'd52: quarter_next = 7'd122;
      6'd53: quarter_next = 7'd123;
      6'd54: quarter_next = 7'd124;
      6'd55: quarter_next = 7'd125;
      6'd56: quarter_next = 7'd125;
      6'd57: quarter_next = 7'd126;
      6'd58: quarter_next = 7'd126;
      6'd59: quarter_next = 7'd126;
      6'd60: quarter_next = 7'd127;
      6'd61: quarter_next = 7'd127;
      6'd62: quarter_next = 7'd127;
      6'd63: quarter_next = 7'd127;
      default: quarter_next = 7'd0;
    endcase
  endfunction

  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [5:0] sine_step;
  logic [5:0] cosine_step;

  // A mirrored step 64 - offset is read as quarter_next of the inverted offset. Every table
  // address goes through that inversion, so that no address is a register output alone.
  // Synthesis would otherwise move the index register behind a table read and put the index
  // adder in front of it.
  assign quadrant = index[7:6];
  assign offset = index[5:0];
  assign sine_step = offset ^ {6{quadrant[0]}};
  assign cosine_step = offset ^ {6{!quadrant[0]}};
  assign sine_magnitude = quadrant[0] ? quarter_next(sine_step) : quarter({1'b0, sine_step});
  assign cosine_magnitude = quadrant[0] ? quarter({1'b0, cosine_step}) : quarter_next(cosine_step);
  assign sine_negative = quadrant[1];
  assign cosine_negative = (quadrant == 2'd1 || quadrant == 2'd2);

endmodule
