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

  // (ones + negative)^2 of a 14-bit magnitude as a carry-save pair. The partial products are
  // those of the squarer, reduced column by column in Dadda stages, each one full adder deep,
  // until every column holds two bits. A stage counts the carries that the column below passes
  // up in the same stage, so that no carry ripples from stage to stage. No partial product is
  // negative, so the two rows add up to the square itself.
  function automatic logic [1:0][28:0] square_pair(input logic [13:0] ones, input logic negative);
    logic [15:0] heap [29];
    logic [15:0] next [29];
    int          height [29];
    int          next_height [29];
    int          targets [8];
    int          stages;
    int          tallest;
    int          used;
    int          incoming;
    int          full_adders;
    int          half_adders;
    logic        a;
    logic        b;
    logic        c;
    logic [1:0][28:0] pair;

    // partial products
    for (int column = 0; column < 29; column++) begin
      heap[column]   = '0;
      height[column] = 0;
    end
    for (int i = 0; i < 14; i++) begin
      heap[2 * i][height[2 * i]] = ones[i];
      height[2 * i] += 1;
      for (int j = i + 1; j < 14; j++) begin
        heap[i + j + 1][height[i + j + 1]] = ones[i] & ones[j];
        height[i + j + 1] += 1;
      end
    end
    heap[0][height[0]] = negative;
    height[0] += 1;
    for (int k = 0; k < 14; k++) begin
      heap[k + 1][height[k + 1]] = negative & ones[k];
      height[k + 1] += 1;
    end

    // stage heights 2, 3, 4, 6 and so on, below the tallest column
    tallest = 0;
    for (int column = 0; column < 29; column++) begin
      if (height[column] > tallest) begin
        tallest = height[column];
      end
    end
    stages = 0;
    for (int target = 2; target < tallest; target = target * 3 / 2) begin
      targets[stages] = target;
      stages += 1;
    end

    for (int stage = stages - 1; stage >= 0; stage--) begin
      for (int column = 0; column < 29; column++) begin
        next[column]        = '0;
        next_height[column] = 0;
      end
      incoming = 0;
      for (int column = 0; column < 29; column++) begin
        full_adders = 0;
        half_adders = 0;
        while (height[column] - 2 * full_adders - half_adders + incoming > targets[stage]) begin
          if (height[column] - 2 * full_adders - half_adders + incoming - targets[stage] >= 2 &&
              height[column] - 3 * full_adders - 2 * half_adders >= 3) begin
            full_adders += 1;
          end else begin
            half_adders += 1;
          end
        end

        used = 0;
        for (int adder = 0; adder < full_adders + half_adders; adder++) begin
          a = heap[column][used];
          b = heap[column][used + 1];
          c = (adder < full_adders) ? heap[column][used + 2] : 1'b0;
          used += (adder < full_adders) ? 3 : 2;
          next[column][next_height[column]] = a ^ b ^ c;
          next_height[column] += 1;
          if (column < 28) begin
            next[column + 1][next_height[column + 1]] = (a & b) | (a & c) | (b & c);
            next_height[column + 1] += 1;
          end
        end
        while (used < height[column]) begin
          next[column][next_height[column]] = heap[column][used];
          next_height[column] += 1;
          used += 1;
        end
        incoming = full_adders + half_adders;
      end
      for (int column = 0; column < 29; column++) begin
        heap[column]   = next[column];
        height[column] = next_height[column];
      end
    end

    for (int column = 0; column < 29; column++) begin
      pair[0][column] = heap[column][0];
      pair[1][column] = heap[column][1];
    end
    return pair;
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

  // C of either pass, so that the squarer reads registers only
  logic signed [14:0] square_in;
  logic               square_input_clk;

  clock_gate u_square_input_gate (
    .clk         (clk),
    .enable      (stage[2] | stage[3]),
    .test_enable (scan_en),
    .gated_clk   (square_input_clk)
  );

  always_ff @(posedge square_input_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_in <= '0;
    end else begin
      square_in <= correlation;
    end
  end

  // |C|^2 over two cycles, registered as a carry-save pair. |C| is passed as ones' complement
  // and sign, and the final carry propagation waits for the metric.
  logic [1:0][28:0] square_c_pair;
  logic [28:0]      square_c_sum;
  logic [28:0]      square_c_carry;
  logic             square_c_clk;

  assign square_c_pair = square_pair(square_in[13:0] ^ {14{square_in[14]}}, square_in[14]);

  clock_gate u_square_c_gate (
    .clk         (clk),
    .enable      (stage[3] | stage[4]),
    .test_enable (scan_en),
    .gated_clk   (square_c_clk)
  );

  always_ff @(posedge square_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_c_sum   <= '0;
      square_c_carry <= '0;
    end else begin
      square_c_sum   <= square_c_pair[0];
      square_c_carry <= square_c_pair[1];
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
      square_ci <= square_c_sum + square_c_carry;
      threshold <= (scaled[0] + scaled[1]) + (scaled[2] + scaled[3]);
      det_ci    <= corr_i;
      det_cq    <= corr_q;
      det_seq   <= seq_b;
    end
  end

  // metric and hit
  logic [29:0] metric;
  logic        result_clk;

  assign metric = {1'b0, square_ci} + {1'b0, square_c_sum} + {1'b0, square_c_carry};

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
