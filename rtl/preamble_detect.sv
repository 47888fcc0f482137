module preamble_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        chip_valid,
  input  logic [31:0] chip_data,
  input  logic [15:0] chip_seq,
  input  logic [3:0]  thresh,

  output logic        det_valid,
  output logic        det_hit,
  output logic [29:0] det_metric,
  output logic [14:0] det_ci,
  output logic [14:0] det_cq,
  output logic [15:0] det_seq
);

  import eqrx_pkg::*;

  localparam int PERIOD = 32;
  localparam int GROUPS = 8;
  localparam int GROUP  = PERIOD / GROUPS;

  // Every pilot chip is (+-1, +-1), so r conj(p) is +-u or +-v with u = r_I + r_Q and
  // v = r_Q - r_I. Where PILOT_I and PILOT_Q agree, C_I takes u and C_Q takes v, both with
  // the sign of PILOT_I. Where they differ, C_I takes v with the opposite sign and C_Q
  // takes u. One tree forms C_I in the first pass and C_Q in the second.
  localparam logic [31:0] MIXED = PILOT_I ^ PILOT_Q;

  function automatic logic take_v(input logic [4:0] position, input logic second_pass);
    return MIXED[position] ^ second_pass;
  endfunction

  function automatic logic negate(input logic [4:0] position, input logic second_pass);
    return PILOT_I[position] ^ (MIXED[position] & ~second_pass);
  endfunction

  // negated terms enter inverted, and their +1 is added as one constant
  function automatic logic signed [11:0] term(input logic signed [9:0] value, input logic flip);
    logic signed [9:0] flipped;
    flipped = value ^ {10{flip}};
    return 12'(flipped);
  endfunction

  function automatic logic signed [11:0] negations(input int group, input logic second_pass);
    int count;
    count = 0;
    for (int position = group * GROUP; position < (group + 1) * GROUP; position++) begin
      count += int'(negate(5'(position), second_pass));
    end
    return 12'(count);
  endfunction

  function automatic logic [9:0] magnitude_of(input logic signed [9:0] value);
    return value[9] ? 10'(-value) : 10'(value);
  endfunction

  // chip sums
  logic signed [8:0] r_i;
  logic signed [8:0] r_q;
  logic signed [9:0] u_new;
  logic signed [9:0] v_new;

  assign r_i   = $signed({chip_data[23], chip_data[23:16]}) + $signed({chip_data[7], chip_data[7:0]});
  assign r_q   = $signed({chip_data[31], chip_data[31:24]}) + $signed({chip_data[15], chip_data[15:8]});
  assign u_new = 10'(r_i) + 10'(r_q);
  assign v_new = 10'(r_q) - 10'(r_i);

  // window, oldest chip at position 0
  logic signed [9:0]  window_u [PERIOD];
  logic signed [9:0]  window_v [PERIOD];
  logic        [9:0]  new_mag_u;
  logic        [9:0]  new_mag_v;
  logic        [9:0]  old_mag_u;
  logic        [9:0]  old_mag_v;
  logic        [15:0] seq_a;
  logic               window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (chip_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < PERIOD; position++) begin
        window_u[position] <= '0;
        window_v[position] <= '0;
      end
      new_mag_u <= '0;
      new_mag_v <= '0;
      old_mag_u <= '0;
      old_mag_v <= '0;
      seq_a     <= '0;
    end else begin
      for (int position = 0; position < PERIOD - 1; position++) begin
        window_u[position] <= window_u[position + 1];
        window_v[position] <= window_v[position + 1];
      end
      window_u[PERIOD - 1] <= u_new;
      window_v[PERIOD - 1] <= v_new;
      new_mag_u <= magnitude_of(u_new);
      new_mag_v <= magnitude_of(v_new);
      old_mag_u <= magnitude_of(window_u[0]);
      old_mag_v <= magnitude_of(window_v[0]);
      seq_a     <= chip_seq;
    end
  end

  // stage flags, one chip at most every second cycle
  logic [5:1] stage;
  logic [3:0] thresh_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= '0;
      thresh_q <= '0;
    end else begin
      stage    <= {stage[4:1], chip_valid};
      thresh_q <= thresh;
    end
  end

  // correlation in eight groups of four chips
  // No group sum reaches 2048 with these pilot words, so 12 bits hold it.
  logic               second_pass;
  logic signed [11:0] group_sum [GROUPS];
  logic signed [11:0] part      [GROUPS];

  assign second_pass = stage[2];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic signed [11:0] terms [GROUP];
      for (int k = 0; k < GROUP; k++) begin
        logic [4:0]        position;
        logic signed [9:0] value;
        position = 5'(group * GROUP + k);
        value    = take_v(position, second_pass) ? window_v[position] : window_u[position];
        terms[k] = term(value, negate(position, second_pass));
      end
      group_sum[group] = (terms[0] + terms[1]) + (terms[2] + terms[3]) + negations(group, second_pass);
    end
  end

  // energy of the entering and the leaving chip, u^2 + v^2 = 2 (r_I^2 + r_Q^2)
  logic [9:0]  square_in_u;
  logic [9:0]  square_in_v;
  logic [18:0] square_u_next;
  logic [18:0] square_v_next;
  logic [18:0] square_u;
  logic [18:0] square_v;
  logic        pass_clk;

  // stage[1] rather than the pass select, which already drives the whole window
  assign square_in_u = stage[1] ? new_mag_u : old_mag_u;
  assign square_in_v = stage[1] ? new_mag_v : old_mag_v;

  squarer #(
    .WIDTH     (10),
    .OUT_WIDTH (19)
  ) u_square_u (
    .ones   (square_in_u),
    .carry  (1'b0),
    .square (square_u_next)
  );

  squarer #(
    .WIDTH     (10),
    .OUT_WIDTH (19)
  ) u_square_v (
    .ones   (square_in_v),
    .carry  (1'b0),
    .square (square_v_next)
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (stage[1] | stage[2]),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        part[group] <= '0;
      end
      square_u <= '0;
      square_v <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        part[group] <= group_sum[group];
      end
      square_u <= square_u_next;
      square_v <= square_v_next;
    end
  end

  // group sums added as a balanced tree, so that no tool builds a chain of eight adders
  logic signed [14:0] pair [GROUPS / 2];
  logic signed [14:0] correlation;
  logic        [18:0] chip_energy;

  always_comb begin
    for (int k = 0; k < GROUPS / 2; k++) begin
      pair[k] = 15'(part[2 * k]) + 15'(part[2 * k + 1]);
    end
    correlation = (pair[0] + pair[1]) + (pair[2] + pair[3]);
  end

  assign chip_energy = 19'(({1'b0, square_u} + {1'b0, square_v}) >> 1);

  // C_I and the entering energy
  logic signed [14:0] corr_i;
  logic        [18:0] energy_in;
  logic        [15:0] seq_b;
  logic               corr_i_clk;

  clock_gate u_corr_i_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gated_clk   (corr_i_clk)
  );

  always_ff @(posedge corr_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i    <= '0;
      energy_in <= '0;
      seq_b     <= '0;
    end else begin
      corr_i    <= correlation;
      energy_in <= chip_energy;
      seq_b     <= seq_a;
    end
  end

  // C_Q and the window energy
  logic signed [14:0] corr_q;
  logic        [22:0] energy;
  logic               corr_q_clk;

  clock_gate u_corr_q_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gated_clk   (corr_q_clk)
  );

  always_ff @(posedge corr_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_q <= '0;
      energy <= '0;
    end else begin
      corr_q <= correlation;
      energy <= energy + 23'(energy_in) - 23'(chip_energy);
    end
  end

  // |C| of either pass as ones' complement and carry, so the squarer reads registers only
  logic [13:0] square_ones;
  logic        square_carry;
  logic        square_input_clk;

  clock_gate u_square_input_gate (
    .clk         (clk),
    .enable      (stage[2] | stage[3]),
    .test_enable (scan_en),
    .gated_clk   (square_input_clk)
  );

  always_ff @(posedge square_input_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_ones  <= '0;
      square_carry <= 1'b0;
    end else begin
      square_ones  <= correlation[13:0] ^ {14{correlation[14]}};
      square_carry <= correlation[14];
    end
  end

  // |C|^2 on one squarer over two cycles
  logic [28:0] square_c_next;
  logic [28:0] square_c;
  logic        square_c_clk;

  squarer #(
    .WIDTH     (14),
    .OUT_WIDTH (29)
  ) u_square_c (
    .ones   (square_ones),
    .carry  (square_carry),
    .square (square_c_next)
  );

  clock_gate u_square_c_gate (
    .clk         (clk),
    .enable      (stage[3] | stage[4]),
    .test_enable (scan_en),
    .gated_clk   (square_c_clk)
  );

  always_ff @(posedge square_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_c <= '0;
    end else begin
      square_c <= square_c_next;
    end
  end

  // 4 THRESH E as four shifted copies of E
  logic [28:0] scaled [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] = thresh_q[k] ? 29'({energy, 2'b00}) << k : '0;
    end
  end

  logic [28:0] square_ci;
  logic [28:0] threshold;
  logic        late_clk;

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_ci <= '0;
      threshold <= '0;
      det_ci    <= '0;
      det_cq    <= '0;
      det_seq   <= '0;
    end else begin
      square_ci <= square_c;
      threshold <= (scaled[0] + scaled[1]) + (scaled[2] + scaled[3]);
      det_ci    <= corr_i;
      det_cq    <= corr_q;
      det_seq   <= seq_b;
    end
  end

  // metric and hit
  logic [29:0] metric;
  logic        result_clk;

  assign metric = {1'b0, square_ci} + {1'b0, square_c};

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_metric <= '0;
      det_hit    <= 1'b0;
    end else begin
      det_metric <= metric;
      det_hit    <= metric > {1'b0, threshold};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= stage[5];
    end
  end

endmodule
