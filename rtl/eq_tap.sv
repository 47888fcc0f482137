module eq_tap #(
  parameter bit CENTER = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic               run,
  input  logic               copy,
  input  logic               restart,
  input  logic signed [7:0]  next_i,
  input  logic signed [7:0]  x_i,
  input  logic signed [7:0]  x_q,
  input  logic               step_load,
  input  logic               step,
  input  logic signed [7:0]  older_i,
  input  logic signed [7:0]  older_q,
  input  logic signed [11:0] eps_a,
  input  logic signed [11:0] eps_b,
  input  logic               delta_load,
  input  logic               write_i,
  input  logic               write_q,
  output logic signed [23:0] product,
  output logic signed [15:0] c_i,
  output logic signed [15:0] c_q
);

  localparam logic signed [23:0] W_START = CENTER ? 24'sh400000 : 24'sh000000;

  function automatic logic signed [23:0] sat24(input logic signed [24:0] value);
    if (value[24] != value[23])
      return value[24] ? 24'sh800000 : 24'sh7fffff;
    return value[23:0];
  endfunction

  logic signed [23:0] w_i;
  logic signed [23:0] w_q;

  logic copy_clk;
  logic run_clk;
  logic load_clk;
  logic step_clk;
  logic delta_clk;
  logic wi_clk;
  logic wq_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  clock_gate u_wi_gate (
    .clk         (clk),
    .enable      (write_i | restart),
    .test_enable (scan_en),
    .gated_clk   (wi_clk)
  );

  clock_gate u_wq_gate (
    .clk         (clk),
    .enable      (write_q | restart),
    .test_enable (scan_en),
    .gated_clk   (wq_clk)
  );

  // local copy of the slot phase, on the gated clock so that synthesis keeps one per slice
  logic [1:0] local_phase;

  always_ff @(posedge run_clk or negedge rst_n)
    if (!rst_n)
      local_phase <= '0;
    else
      local_phase <= phase + 2'd1;

  // holding copy
  logic signed [15:0] c_start_i;
  logic signed [15:0] c_start_q;

  assign c_start_i = restart ? W_START[23:8] : w_i[23:8];
  assign c_start_q = restart ? 16'sd0 : w_q[23:8];

  always_ff @(posedge copy_clk or negedge rst_n)
    if (!rst_n) begin
      c_i <= W_START[23:8];
      c_q <= '0;
    end else begin
      c_i <= c_start_i;
      c_q <= c_start_q;
    end

  // filter operands in the order c_I x_I, c_Q x_Q, c_I x_Q, c_Q x_I, the first taken with the copy
  logic signed [15:0] coef;
  logic signed [7:0]  sample;

  always_ff @(posedge run_clk or negedge rst_n)
    if (!rst_n) begin
      coef   <= '0;
      sample <= '0;
    end else
      case (local_phase)
        2'd1: begin
          coef   <= c_start_i;
          sample <= next_i;
        end
        2'd2: begin
          coef   <= c_q;
          sample <= x_q;
        end
        2'd3: begin
          coef   <= c_i;
          sample <= x_q;
        end
        default: begin
          coef   <= c_q;
          sample <= x_i;
        end
      endcase

  always_ff @(posedge run_clk or negedge rst_n)
    if (!rst_n)
      product <= '0;
    else
      product <= coef * sample;

  // update products, eps_I x_I and eps_Q x_Q, then eps_Q x_I and eps_I x_Q after the broadcast swap
  logic signed [7:0]  step_i;
  logic signed [7:0]  step_q;
  logic signed [19:0] product_a;
  logic signed [19:0] product_b;
  logic signed [20:0] delta;

  always_ff @(posedge load_clk or negedge rst_n)
    if (!rst_n) begin
      step_i <= '0;
      step_q <= '0;
    end else begin
      step_i <= older_i;
      step_q <= older_q;
    end

  always_ff @(posedge step_clk or negedge rst_n)
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= eps_a * step_i;
      product_b <= eps_b * step_q;
    end

  always_ff @(posedge delta_clk or negedge rst_n)
    if (!rst_n)
      delta <= '0;
    else if (local_phase == 2'd3)
      delta <= product_a - product_b;
    else
      delta <= product_a + product_b;

  // accumulators
  always_ff @(posedge wi_clk or negedge rst_n)
    if (!rst_n)
      w_i <= W_START;
    else if (restart)
      w_i <= W_START;
    else
      w_i <= sat24(25'(w_i) + 25'(delta));

  always_ff @(posedge wq_clk or negedge rst_n)
    if (!rst_n)
      w_q <= '0;
    else if (restart)
      w_q <= '0;
    else
      w_q <= sat24(25'(w_q) + 25'(delta));

endmodule
