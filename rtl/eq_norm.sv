module eq_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic [1:0]         phase,
  input  logic signed [7:0]  head0_i,
  input  logic signed [7:0]  head0_q,
  input  logic signed [7:0]  head1_i,
  input  logic signed [7:0]  head1_q,
  input  logic signed [7:0]  tail0_i,
  input  logic signed [7:0]  tail0_q,
  input  logic signed [7:0]  tail1_i,
  input  logic signed [7:0]  tail1_q,
  input  logic               e_valid,
  input  logic signed [13:0] e_i,
  input  logic signed [13:0] e_q,
  input  logic [3:0]         mu,
  output logic signed [11:0] eps_i,
  output logic signed [11:0] eps_q
);

  function automatic logic [8:0] recip(input logic [3:0] mantissa);
    case (mantissa)
      4'd0:    return 9'd256;
      4'd1:    return 9'd241;
      4'd2:    return 9'd228;
      4'd3:    return 9'd216;
      4'd4:    return 9'd205;
      4'd5:    return 9'd195;
      4'd6:    return 9'd186;
      4'd7:    return 9'd178;
      4'd8:    return 9'd171;
      4'd9:    return 9'd164;
      4'd10:   return 9'd158;
      4'd11:   return 9'd152;
      4'd12:   return 9'd146;
      4'd13:   return 9'd141;
      4'd14:   return 9'd137;
      default: return 9'd132;
    endcase
  endfunction

  // (value + 1) >>> 1 saturated to 12 bits. The limits are tested on value itself, so only the
  // low 13 bits pass through the increment.
  function automatic logic signed [11:0] round_sat12(input logic signed [22:0] value);
    if (value > 23'sd4094)
      return 12'sd2047;
    if (value < -23'sd4096)
      return -12'sd2048;
    return 12'((value[12:0] + 13'd1) >> 1);
  endfunction

  logic run_clk;
  logic scale_clk;
  logic step_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (run && phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (e_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // local copy of the slot phase, on the gated clock so that it stays a separate register
  logic [1:0] local_phase;

  always_ff @(posedge run_clk or negedge rst_n)
    if (!rst_n)
      local_phase <= '0;
    else
      local_phase <= phase + 2'd1;

  // sample power, entering samples added and leaving samples subtracted
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic [15:0]       square;
  logic [19:0]       power;

  always_ff @(posedge run_clk or negedge rst_n)
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else
      case (local_phase)
        2'd2: begin
          sample_i <= head0_i;
          sample_q <= head0_q;
        end
        2'd3: begin
          sample_i <= head1_i;
          sample_q <= head1_q;
        end
        2'd0: begin
          sample_i <= tail0_i;
          sample_q <= tail0_q;
        end
        default: begin
          sample_i <= tail1_i;
          sample_q <= tail1_q;
        end
      endcase

  always_ff @(posedge run_clk or negedge rst_n)
    if (!rst_n) begin
      square <= '0;
      power  <= '0;
    end else begin
      square <= 16'(sample_i * sample_i) + 16'(sample_q * sample_q);
      if (local_phase[1])
        power <= power - 20'(square);
      else
        power <= power + 20'(square);
    end

  // leading one and reciprocal
  logic [19:0] power_min;
  logic [4:0]  exponent;
  logic [3:0]  mantissa;

  assign power_min = (power == '0) ? 20'd1 : power;

  always_comb begin
    exponent = '0;
    for (int b = 0; b < 20; b++)
      if (power_min[b])
        exponent = 5'(b);
  end

  assign mantissa = 4'((exponent < 5'd4) ? power_min << (5'd4 - exponent) : power_min >> (exponent - 5'd4));

  logic [8:0] scale;
  logic [4:0] scale_exp;

  always_ff @(posedge scale_clk or negedge rst_n)
    if (!rst_n) begin
      scale     <= 9'd256;
      scale_exp <= '0;
    end else begin
      scale     <= recip(mantissa);
      scale_exp <= exponent;
    end

  // step shift, taken two cycles before the error arrives
  logic [4:0]        shift;
  logic signed [5:0] shift_raw;
  logic              shift_clk;

  assign shift_raw = signed'({1'b0, scale_exp}) + signed'({2'b00, mu}) - 6'sd12;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (run && phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n)
    if (!rst_n)
      shift <= '0;
    else
      shift <= shift_raw[5] ? 5'd0 : shift_raw[4:0];

  // error times reciprocal, within 22 bits since R is at most 256
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic signed [9:0]  scale_signed;

  assign scale_signed = signed'({1'b0, scale});

  always_ff @(posedge step_clk or negedge rst_n)
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= e_i * scale_signed;
      scaled_q <= e_q * scale_signed;
    end

  // Rounding, shift and saturation, the shift register still holding this chip's value. The
  // shift keeps one bit below the result, so adding one and dropping that bit rounds as adding
  // 2^(sh-1) first would.
  logic signed [22:0] shifted_i;
  logic signed [22:0] shifted_q;

  assign shifted_i = signed'({scaled_i, 1'b0}) >>> shift;
  assign shifted_q = signed'({scaled_q, 1'b0}) >>> shift;

  assign eps_i = round_sat12(shifted_i);
  assign eps_q = round_sat12(shifted_q);

endmodule
