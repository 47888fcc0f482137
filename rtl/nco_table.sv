module nco_table (
  input  logic [7:0]         index,
  output logic signed [11:0] cos_value,
  output logic signed [11:0] sin_value
);

  // round(1023 sin(2 pi j / 256)) for the first quarter turn, j = 0 to 64
  function automatic logic [9:0] quarter(input logic [6:0] j);
    case (j)
      7'd0:    return 10'd0;
      7'd1:    return 10'd25;
      7'd2:    return 10'd50;
      7'd3:    return 10'd75;
      7'd4:    return 10'd100;
      7'd5:    return 10'd125;
      7'd6:    return 10'd150;
      7'd7:    return 10'd175;
      7'd8:    return 10'd200;
      7'd9:    return 10'd224;
      7'd10:   return 10'd249;
      7'd11:   return 10'd273;
      7'd12:   return 10'd297;
      7'd13:   return 10'd321;
      7'd14:   return 10'd345;
      7'd15:   return 10'd368;
      7'd16:   return 10'd391;
      7'd17:   return 10'd415;
      7'd18:   return 10'd437;
      7'd19:   return 10'd460;
      7'd20:   return 10'd482;
      7'd21:   return 10'd504;
      7'd22:   return 10'd526;
      7'd23:   return 10'd547;
      7'd24:   return 10'd568;
      7'd25:   return 10'd589;
      7'd26:   return 10'd609;
      7'd27:   return 10'd629;
      7'd28:   return 10'd649;
      7'd29:   return 10'd668;
      7'd30:   return 10'd687;
      7'd31:   return 10'd705;
      7'd32:   return 10'd723;
      7'd33:   return 10'd741;
      7'd34:   return 10'd758;
      7'd35:   return 10'd775;
      7'd36:   return 10'd791;
      7'd37:   return 10'd806;
      7'd38:   return 10'd822;
      7'd39:   return 10'd836;
      7'd40:   return 10'd851;
      7'd41:   return 10'd864;
      7'd42:   return 10'd877;
      7'd43:   return 10'd890;
      7'd44:   return 10'd902;
      7'd45:   return 10'd914;
      7'd46:   return 10'd925;
      7'd47:   return 10'd935;
      7'd48:   return 10'd945;
      7'd49:   return 10'd954;
      7'd50:   return 10'd963;
      7'd51:   return 10'd971;
      7'd52:   return 10'd979;
      7'd53:   return 10'd986;
      7'd54:   return 10'd992;
      7'd55:   return 10'd998;
      7'd56:   return 10'd1003;
      7'd57:   return 10'd1008;
      7'd58:   return 10'd1012;
      7'd59:   return 10'd1015;
      7'd60:   return 10'd1018;
      7'd61:   return 10'd1020;
      7'd62:   return 10'd1022;
      7'd63:   return 10'd1023;
      default: return 10'd1023;
    endcase
  endfunction

  logic [6:0]  offset;
  logic [6:0]  mirror;
  logic [9:0]  sin_magnitude;
  logic [9:0]  cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  assign offset = {1'b0, index[5:0]};
  assign mirror = 7'd64 - offset;

  assign sin_magnitude = quarter(index[6] ? mirror : offset);
  assign cos_magnitude = quarter(index[6] ? offset : mirror);
  assign sin_negative  = index[7];
  assign cos_negative  = index[7] ^ index[6];

  assign cos_value = cos_negative ? -signed'({2'b00, cos_magnitude}) : signed'({2'b00, cos_magnitude});
  assign sin_value = sin_negative ? -signed'({2'b00, sin_magnitude}) : signed'({2'b00, sin_magnitude});

endmodule
