module carrier_loop
  import eqrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_run,
  input  logic [1:0]         slot_phase,
  input  logic               y_valid,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  chip_tag_t          y_tag,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [10:0]        ref_amp,
  output logic               e_valid,
  output logic signed [13:0] e_i,
  output logic signed [13:0] e_q,
  output logic               z_valid,
  output logic signed [11:0] z_i,
  output logic signed [11:0] z_q,
  output chip_tag_t          z_tag
);

  function automatic logic signed [11:0] sat12(input logic signed [13:0] value);
    if (value > 14'sd2047)
      return 12'sd2047;
    if (value < -14'sd2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [29:0] value);
    if (value > 30'sd8388607)
      return 24'sh7fffff;
    if (value < -30'sd8388608)
      return 24'sh800000;
    return value[23:0];
  endfunction

  // radix-4 Booth digits of a table value, each digit one of 0, +-1 and +-2
  typedef struct packed {
    logic [5:0] negative;
    logic [5:0] one;
    logic [5:0] two;
  } digits_t;

  function automatic digits_t booth_digits(input logic signed [11:0] value);
    logic [12:0] bits;
    digits_t     digits;

    bits = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digits.negative[k] = bits[2*k+2];
      digits.one[k]      = bits[2*k+1] ^ bits[2*k];
      digits.two[k]      = bits[2*k+2] ? ~bits[2*k+1] & ~bits[2*k] : bits[2*k+1] & bits[2*k];
    end
    return digits;
  endfunction

  // A negated row is the inverted multiple plus one, and the ones of all six rows share row 6.
  function automatic logic [6:0][23:0] booth_rows(input logic signed [11:0] multiplicand,
                                                  input digits_t            digits);
    logic [6:0][23:0]   rows;
    logic signed [12:0] multiple;
    logic signed [12:0] flipped;

    rows = '0;
    for (int k = 0; k < 6; k++) begin
      if (digits.two[k])
        multiple = {multiplicand, 1'b0};
      else if (digits.one[k])
        multiple = 13'(multiplicand);
      else
        multiple = 13'sd0;
      flipped      = multiple ^ {13{digits.negative[k]}};
      rows[k]      = 24'(flipped) << (2 * k);
      rows[6][2*k] = digits.negative[k];
    end
    return rows;
  endfunction

  // carry-save reduction, three rows into two until two are left
  function automatic logic [1:0][23:0] carry_save(input logic [13:0][23:0] rows, input int count);
    logic [13:0][23:0] level;
    logic [23:0]       a;
    logic [23:0]       b;
    logic [23:0]       c;
    int                left;
    int                triples;

    level = rows;
    left  = count;
    while (left > 2) begin
      triples = left / 3;
      for (int t = 0; t < triples; t++) begin
        a = level[3*t];
        b = level[3*t+1];
        c = level[3*t+2];
        level[2*t]   = a ^ b ^ c;
        level[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * triples; r < left; r++)
        level[r-triples] = level[r];
      left = left - triples;
    end
    return {level[1], level[0]};
  endfunction

  // y arrives in phase 0 of a slot, so every stage below has a fixed phase
  logic [3:0] at_phase;

  for (genvar p = 0; p < 4; p++) begin : g_phase
    assign at_phase[p] = slot_run && slot_phase == 2'(p);
  end

  // frame settings, registered again here
  logic [3:0]  local_kp;
  logic [3:0]  local_ki;
  logic [10:0] local_ref_amp;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_kp      <= '0;
      local_ki      <= '0;
      local_ref_amp <= '0;
    end else begin
      local_kp      <= kp;
      local_ki      <= ki;
      local_ref_amp <= ref_amp;
    end

  logic tracking;
  logic cos_clk;
  logic amp_clk;
  logic rotate_clk;
  logic rotated_clk;
  logic error_clk;
  logic filter_clk;
  logic phase_clk;

  assign tracking = z_tag.mode == MODE_TRAIN || z_tag.mode == MODE_DATA;

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (at_phase[0]),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (at_phase[1]),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (at_phase[2]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (at_phase[3] && tracking),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (at_phase[0] && tracking),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  clock_gate u_cos_gate (
    .clk         (clk),
    .enable      (at_phase[1]),
    .test_enable (scan_en),
    .gated_clk   (cos_clk)
  );

  clock_gate u_amp_gate (
    .clk         (clk),
    .enable      (at_phase[3] || (at_phase[1] && y_tag.first)),
    .test_enable (scan_en),
    .gated_clk   (amp_clk)
  );

  // Rotator sums in carry-save form, y_I COS + y_Q SIN + 512 and y_Q COS - y_I SIN + 512. The
  // final carry propagation is left to the next cycle. The rounding constant takes bit 9 of the
  // first ones row, which is free because the ones sit on even bits.
  digits_t            cos_digits;
  digits_t            sin_digits;
  digits_t            minus_sin_digits;
  logic [13:0][23:0]  rows_i;
  logic [13:0][23:0]  rows_q;
  logic [1:0][23:0]   reduced_i;
  logic [1:0][23:0]   reduced_q;
  logic [23:0]        rotate_sum_i;
  logic [23:0]        rotate_carry_i;
  logic [23:0]        rotate_sum_q;
  logic [23:0]        rotate_carry_q;

  assign minus_sin_digits = '{negative: ~sin_digits.negative,
                              one:      sin_digits.one,
                              two:      sin_digits.two};

  always_comb begin
    rows_i = {booth_rows(y_q, sin_digits), booth_rows(y_i, cos_digits)};
    rows_q = {booth_rows(y_i, minus_sin_digits), booth_rows(y_q, cos_digits)};
    rows_i[6][9] = 1'b1;
    rows_q[6][9] = 1'b1;
  end

  assign reduced_i = carry_save(rows_i, 14);
  assign reduced_q = carry_save(rows_q, 14);

  always_ff @(posedge rotate_clk or negedge rst_n)
    if (!rst_n) begin
      rotate_sum_i   <= '0;
      rotate_carry_i <= '0;
      rotate_sum_q   <= '0;
      rotate_carry_q <= '0;
    end else begin
      rotate_sum_i   <= reduced_i[0];
      rotate_carry_i <= reduced_i[1];
      rotate_sum_q   <= reduced_q[0];
      rotate_carry_q <= reduced_q[1];
    end

  // rotated output
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;

  assign total_i = rotate_sum_i + rotate_carry_i;
  assign total_q = rotate_sum_q + rotate_carry_q;
  assign sum_i   = 14'(total_i >>> 10);
  assign sum_q   = 14'(total_q >>> 10);

  // The first training chip and the one after it are rotated with table entry 0. For the first
  // chip the products already use the old entry, so z is taken from y * 1023 / 1024 directly.
  logic signed [11:0] fresh_i;
  logic signed [11:0] fresh_q;
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;

  assign fresh_i   = y_i + 12'((14'sd512 - 14'(y_i)) >>> 10);
  assign fresh_q   = y_q + 12'((14'sd512 - 14'(y_q)) >>> 10);
  assign rotated_i = y_tag.first ? fresh_i : sat12(sum_i);
  assign rotated_q = y_tag.first ? fresh_q : sat12(sum_q);

  // The decision signs are registered with z, so that their wide fanout in the error stage
  // starts at a flop.
  logic neg_i;
  logic neg_q;

  always_ff @(posedge rotated_clk or negedge rst_n)
    if (!rst_n) begin
      z_i   <= '0;
      z_q   <= '0;
      z_tag <= '0;
      neg_i <= 1'b0;
      neg_q <= 1'b0;
    end else begin
      z_i   <= rotated_i;
      z_q   <= rotated_q;
      z_tag <= y_tag;
      neg_i <= (y_tag.mode == MODE_TRAIN) ? y_tag.ref_i : rotated_i[11];
      neg_q <= (y_tag.mode == MODE_TRAIN) ? y_tag.ref_q : rotated_q[11];
    end

  // decision, error and phase error
  logic signed [11:0] a_cos;
  logic signed [11:0] a_sin;
  logic [13:0]        cos_term_i;
  logic [13:0]        sin_term_i;
  logic [13:0]        sin_term_q;
  logic [13:0]        cos_term_q;
  logic signed [12:0] si_zq;
  logic signed [12:0] sq_zi;
  logic signed [13:0] phase_error;
  // The KI shift is taken with the error, a cycle ahead of the loop filter, so that the
  // frequency sum starts from a register.
  logic signed [29:0] phase_step;

  // Each sign is applied as an inversion, and its +1 joins the final sum with the one of -y.
  assign cos_term_i = 14'(a_cos) ^ {14{neg_i}};
  assign sin_term_i = 14'(a_sin) ^ {14{~neg_q}};
  assign sin_term_q = 14'(a_sin) ^ {14{neg_i}};
  assign cos_term_q = 14'(a_cos) ^ {14{neg_q}};

  assign si_zq = neg_i ? -13'(z_q) : 13'(z_q);
  assign sq_zi = neg_q ? -13'(z_i) : 13'(z_i);

  always_ff @(posedge error_clk or negedge rst_n)
    if (!rst_n) begin
      e_i         <= '0;
      e_q         <= '0;
      phase_error <= '0;
      phase_step  <= '0;
    end else begin
      e_i         <= cos_term_i + sin_term_i + ~14'(y_i) + 14'(neg_i) + 14'(!neg_q) + 14'd1;
      e_q         <= sin_term_q + cos_term_q + ~14'(y_q) + 14'(neg_i) + 14'(neg_q) + 14'd1;
      phase_error <= 14'(si_zq) - 14'(sq_zi);
      phase_step  <= 30'(14'(si_zq) - 14'(sq_zi)) <<< local_ki;
    end

  // A x COS and A x SIN over two cycles, kept as bits 21 to 10 of the carry-save pair and the
  // carry out of the bits below
  logic signed [11:0] amplitude;
  logic [1:0][23:0]   amp_cos_pair;
  logic [1:0][23:0]   amp_sin_pair;
  logic               amp_cos_low;
  logic               amp_sin_low;
  logic [11:0]        amp_cos_sum;
  logic [11:0]        amp_cos_carry;
  logic               amp_cos_round;
  logic [11:0]        amp_sin_sum;
  logic [11:0]        amp_sin_carry;
  logic               amp_sin_round;

  assign amplitude    = signed'({1'b0, local_ref_amp});
  assign amp_cos_pair = carry_save({168'd0, booth_rows(amplitude, cos_digits)}, 7);
  assign amp_sin_pair = carry_save({168'd0, booth_rows(amplitude, sin_digits)}, 7);
  assign amp_cos_low  = 1'((11'(amp_cos_pair[0][9:0]) + 11'(amp_cos_pair[1][9:0])) >> 10);
  assign amp_sin_low  = 1'((11'(amp_sin_pair[0][9:0]) + 11'(amp_sin_pair[1][9:0])) >> 10);

  always_ff @(posedge error_clk or negedge rst_n)
    if (!rst_n) begin
      amp_cos_sum   <= '0;
      amp_cos_carry <= '0;
      amp_cos_round <= 1'b0;
      amp_sin_sum   <= '0;
      amp_sin_carry <= '0;
      amp_sin_round <= 1'b0;
    end else begin
      amp_cos_sum   <= amp_cos_pair[0][21:10];
      amp_cos_carry <= amp_cos_pair[1][21:10];
      amp_cos_round <= amp_cos_low;
      amp_sin_sum   <= amp_sin_pair[0][21:10];
      amp_sin_carry <= amp_sin_pair[1][21:10];
      amp_sin_round <= amp_sin_low;
    end

  // A first chip has its error formed with table entry 0, so A x COS[0] and zero are written in
  // its phase 1, and the products written in phase 3 serve the chip after it. A x COS[0] / 1024
  // is A less A / 1024 rounded up. It is taken from ref_amp, one cycle ahead of local_ref_amp, so
  // that it holds the setting in force when the error is formed.
  logic signed [11:0] first_cos;

  assign first_cos = signed'({1'b0, ref_amp}) - signed'((12'(ref_amp) + 12'd1023) >> 10);

  always_ff @(posedge amp_clk or negedge rst_n)
    if (!rst_n) begin
      a_cos <= '0;
      a_sin <= '0;
    end else if (slot_phase == 2'd1) begin
      a_cos <= first_cos;
      a_sin <= '0;
    end else begin
      a_cos <= amp_cos_sum + amp_cos_carry + 12'(amp_cos_round);
      a_sin <= amp_sin_sum + amp_sin_carry + 12'(amp_sin_round);
    end

  // loop filter
  logic signed [23:0] freq;
  logic signed [23:0] proportional;
  logic signed [23:0] freq_base;
  logic signed [29:0] freq_sum;
  logic [23:0]        phi;
  logic [23:0]        phi_base;

  assign freq_base = z_tag.first ? 24'sd0 : freq;
  assign freq_sum  = 30'(freq_base) + phase_step;

  always_ff @(posedge filter_clk or negedge rst_n)
    if (!rst_n) begin
      freq         <= '0;
      proportional <= '0;
    end else begin
      freq         <= sat24(freq_sum);
      proportional <= 24'(30'(phase_error) <<< local_kp);
    end

  // phase accumulator, reset with the frequency on the first training chip
  assign phi_base = z_tag.first ? 24'd0 : phi;

  always_ff @(posedge phase_clk or negedge rst_n)
    if (!rst_n)
      phi <= '0;
    else
      phi <= phi_base + freq + proportional;

  // table read for the chip two slots on, stored as Booth digits
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;

  nco_table u_nco_table (
    .index     (y_tag.first ? 8'd0 : phi[23:16]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // reset to the digits of 1023 and of 0
  always_ff @(posedge cos_clk or negedge rst_n)
    if (!rst_n) begin
      cos_digits <= '{negative: 6'b011111, one: 6'b100001, two: 6'b000000};
      sin_digits <= '0;
    end else begin
      cos_digits <= booth_digits(table_cos);
      sin_digits <= booth_digits(table_sin);
    end

  // valid pulses
  logic y_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      y_seen  <= 1'b0;
      z_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      y_seen  <= y_seen | y_valid;
      z_valid <= y_seen & at_phase[1];
      e_valid <= y_seen & at_phase[2];
    end

  // loop latency check, counted in active cycles from y_valid (loop cycle 1) to the phase write
  localparam int PHASE_LOOP_LIMIT = 6;

  logic [3:0] loop_time;
  logic [3:0] track_start [4];
  logic [1:0] track_head;
  logic [1:0] track_tail;
  logic [3:0] phase_latency;

  assign phase_latency = loop_time - track_start[track_tail] + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loop_time  <= '0;
      track_head <= '0;
      track_tail <= '0;
      for (int k = 0; k < 4; k++)
        track_start[k] <= '0;
    end else if (slot_run) begin
      a_y_phase : assert (!y_valid || slot_phase == 2'd0);
      loop_time <= loop_time + 4'd1;
      if (y_valid && (y_tag.mode == MODE_TRAIN || y_tag.mode == MODE_DATA)) begin
        track_start[track_head] <= loop_time;
        track_head <= track_head + 2'd1;
      end
      if (at_phase[0] && tracking) begin
        track_tail <= track_tail + 2'd1;
        a_phase_loop : assert (track_head != track_tail && phase_latency <= 4'(PHASE_LOOP_LIMIT));
      end
    end

endmodule
