module despreader (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 z_valid,
  input  logic [11:0]          z_i,
  input  logic [11:0]          z_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  eqrx_pkg::chip_tag_t  z_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]           frame_soft_shift,
  input  logic                 frame_trace,
  input  logic                 frame_abort,
  input  logic                 frame_abort_id,

  output logic                 sym_valid,
  output logic                 sym_abort,
  output logic                 sym_first,
  output logic                 sym_last,
  output logic [3:0]           sym_i,
  output logic [3:0]           sym_q,
  output logic                 busy
);

  import eqrx_pkg::*;

  // chip classification
  logic data_chip;
  logic train_first;
  logic chip_id;
  logic chip_killed;
  logic new_frame;
  logic own_chip;
  logic take_chip;
  logic close_abort;
  logic early_term;

  logic       frame_open;
  logic       frame_id;
  logic       first_pending;
  logic [1:0] dropped;

  assign data_chip   = z_valid && z_tag.mode == MODE_DATA;
  assign train_first = z_valid && z_tag.mode == MODE_TRAIN && z_tag.first;
  assign chip_id     = z_tag.frame_id;
  assign chip_killed = dropped[chip_id] || (frame_abort && frame_abort_id == chip_id);
  assign new_frame   = data_chip && z_tag.payload_first && !frame_trace;
  assign own_chip    = data_chip && frame_open && frame_id == chip_id;
  assign take_chip   = (new_frame || own_chip) && !chip_killed;

  assign close_abort = frame_abort && frame_open && frame_id == frame_abort_id;

  // A frame aborted while its first payload chip was still in the loop
  // pipeline has entered DATA, so it gets a terminating byte although no
  // symbol of it is formed.
  assign early_term = new_frame && chip_killed && !close_abort;

  // chip sums
  logic signed [13:0] chip_i;
  logic signed [13:0] chip_q;
  logic signed [13:0] acc_i;
  logic signed [13:0] acc_q;
  logic signed [13:0] total_i;
  logic signed [13:0] total_q;
  logic               symbol_done;

  assign chip_i = CODE[z_tag.chip_pos] ? -14'(signed'(z_i)) : 14'(signed'(z_i));
  assign chip_q = CODE[z_tag.chip_pos] ? -14'(signed'(z_q)) : 14'(signed'(z_q));

  assign total_i = z_tag.chip_pos == 2'd0 ? chip_i : acc_i + chip_i;
  assign total_q = z_tag.chip_pos == 2'd0 ? chip_q : acc_q + chip_q;

  assign symbol_done = take_chip && z_tag.chip_pos == 2'd3;

  gated_reg #(.WIDTH(28)) u_acc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (take_chip),
    .d       ({total_i, total_q}),
    .q       ({acc_i, acc_q})
  );

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_id      <= 1'b0;
      first_pending <= 1'b0;
      dropped       <= 2'b00;
    end else begin
      a_one_event : assert (!(symbol_done && (close_abort || early_term)));
      if (take_chip && new_frame) begin
        frame_open    <= 1'b1;
        frame_id      <= chip_id;
        first_pending <= 1'b1;
      end else if (close_abort || (symbol_done && z_tag.last)) begin
        frame_open <= 1'b0;
      end

      if (symbol_done) begin
        first_pending <= 1'b0;
      end

      for (int id = 0; id < 2; id++) begin
        if (frame_abort && frame_abort_id == 1'(id)) begin
          dropped[id] <= 1'b1;
        end else if (train_first && chip_id == 1'(id)) begin
          dropped[id] <= 1'b0;
        end
      end
    end
  end

  logic [3:0] shift;

  gated_reg #(.WIDTH(4)) u_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (take_chip && new_frame),
    .d       (frame_soft_shift),
    .q       (shift)
  );

  // symbol sums and abort markers, in arrival order
  logic               sum_valid;
  logic               sum_abort;
  logic               sum_first;
  logic               sum_last;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic               sum_load;

  assign sum_load = symbol_done || close_abort || early_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_abort <= 1'b0;
    end else begin
      sum_valid <= sum_load;
      sum_abort <= close_abort || early_term;
    end
  end

  gated_reg #(.WIDTH(30)) u_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (symbol_done),
    .d       ({first_pending, z_tag.last, total_i, total_q}),
    .q       ({sum_first, sum_last, sum_i, sum_q})
  );

  // scaling to soft values
  function automatic logic [3:0] soft_value(input logic signed [13:0] sum, input logic [3:0] amount);
    logic signed [13:0] scaled;
    scaled = sum >>> amount;
    if (scaled > 14'sd7) begin
      soft_value = 4'd7;
    end else if (scaled < -14'sd7) begin
      soft_value = 4'b1001;
    end else begin
      soft_value = scaled[3:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_abort <= 1'b0;
    end else begin
      sym_valid <= sum_valid;
      sym_abort <= sum_abort;
    end
  end

  gated_reg #(.WIDTH(10)) u_symbol (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (sum_valid && !sum_abort),
    .d       ({sum_first, sum_last, soft_value(sum_i, shift), soft_value(sum_q, shift)}),
    .q       ({sym_first, sym_last, sym_i, sym_q})
  );

  assign busy = frame_open || sum_valid || sym_valid;

endmodule
