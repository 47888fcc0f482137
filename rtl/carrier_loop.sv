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

  // rotator products
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;
  logic signed [22:0] yc_i;
  logic signed [22:0] ys_q;
  logic signed [22:0] yc_q;
  logic signed [22:0] ys_i;

  always_ff @(posedge rotate_clk or negedge rst_n)
    if (!rst_n) begin
      yc_i <= '0;
      ys_q <= '0;
      yc_q <= '0;
      ys_i <= '0;
    end else begin
      yc_i <= y_i * cos_value;
      ys_q <= y_q * sin_value;
      yc_q <= y_q * cos_value;
      ys_i <= y_i * sin_value;
    end

  // rotated output
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;

  assign sum_i = 14'((24'(yc_i) + 24'(ys_q) + 24'sd512) >>> 10);
  assign sum_q = 14'((24'(yc_q) - 24'(ys_i) + 24'sd512) >>> 10);

  // The first training chip and the one after it are rotated with table entry 0. For the first
  // chip the products already use the old entry, so z is taken from y * 1023 / 1024 directly.
  logic signed [11:0] fresh_i;
  logic signed [11:0] fresh_q;

  assign fresh_i = y_i + 12'((14'sd512 - 14'(y_i)) >>> 10);
  assign fresh_q = y_q + 12'((14'sd512 - 14'(y_q)) >>> 10);

  always_ff @(posedge rotated_clk or negedge rst_n)
    if (!rst_n) begin
      z_i   <= '0;
      z_q   <= '0;
      z_tag <= '0;
    end else begin
      z_i   <= y_tag.first ? fresh_i : sat12(sum_i);
      z_q   <= y_tag.first ? fresh_q : sat12(sum_q);
      z_tag <= y_tag;
    end

  // decision, error and phase error
  logic               neg_i;
  logic               neg_q;
  logic signed [11:0] a_cos;
  logic signed [11:0] a_sin;
  logic signed [11:0] first_cos;
  logic signed [11:0] use_cos;
  logic signed [11:0] use_sin;
  logic signed [12:0] si_cos;
  logic signed [12:0] si_sin;
  logic signed [12:0] sq_cos;
  logic signed [12:0] sq_sin;
  logic signed [12:0] si_zq;
  logic signed [12:0] sq_zi;
  logic signed [13:0] phase_error;
  logic signed [22:0] amp_cos;
  logic signed [22:0] amp_sin;

  assign neg_i = (z_tag.mode == MODE_TRAIN) ? z_tag.ref_i : z_i[11];
  assign neg_q = (z_tag.mode == MODE_TRAIN) ? z_tag.ref_q : z_q[11];

  // A x COS[0] / 1024 is A less A / 1024 rounded up
  assign first_cos = signed'({1'b0, local_ref_amp}) - signed'((12'(local_ref_amp) + 12'd1023) >> 10);
  assign use_cos   = z_tag.first ? first_cos : a_cos;
  assign use_sin   = z_tag.first ? 12'sd0 : a_sin;

  assign si_cos = neg_i ? -13'(use_cos) : 13'(use_cos);
  assign si_sin = neg_i ? -13'(use_sin) : 13'(use_sin);
  assign sq_cos = neg_q ? -13'(use_cos) : 13'(use_cos);
  assign sq_sin = neg_q ? -13'(use_sin) : 13'(use_sin);
  assign si_zq  = neg_i ? -13'(z_q) : 13'(z_q);
  assign sq_zi  = neg_q ? -13'(z_i) : 13'(z_i);

  assign amp_cos = signed'({1'b0, local_ref_amp}) * cos_value;
  assign amp_sin = signed'({1'b0, local_ref_amp}) * sin_value;

  always_ff @(posedge error_clk or negedge rst_n)
    if (!rst_n) begin
      e_i         <= '0;
      e_q         <= '0;
      phase_error <= '0;
      a_cos       <= '0;
      a_sin       <= '0;
    end else begin
      e_i         <= 14'(si_cos) - 14'(sq_sin) - 14'(y_i);
      e_q         <= 14'(si_sin) + 14'(sq_cos) - 14'(y_q);
      phase_error <= 14'(si_zq) - 14'(sq_zi);
      a_cos       <= 12'(amp_cos >>> 10);
      a_sin       <= 12'(amp_sin >>> 10);
    end

  // loop filter
  logic signed [23:0] freq;
  logic signed [23:0] proportional;
  logic signed [23:0] freq_base;
  logic signed [29:0] freq_sum;
  logic [23:0]        phi;
  logic [23:0]        phi_base;

  assign freq_base = z_tag.first ? 24'sd0 : freq;
  assign freq_sum  = 30'(freq_base) + (30'(phase_error) <<< local_ki);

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

  // table read for the chip two slots on
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;

  nco_table u_nco_table (
    .index     (y_tag.first ? 8'd0 : phi[23:16]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge cos_clk or negedge rst_n)
    if (!rst_n) begin
      cos_value <= 12'sd1023;
      sin_value <= 12'sd0;
    end else begin
      cos_value <= table_cos;
      sin_value <= table_sin;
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
