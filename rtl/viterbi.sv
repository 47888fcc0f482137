module viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic        sym_abort,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [3:0]  sym_i,
  input  logic [3:0]  sym_q,

  output logic        dec_valid,
  output logic [1:0]  dec_bank,
  output logic [7:0]  dec_addr,
  output logic [63:0] dec_word,
  output logic        dec_next,
  output logic [1:0]  dec_next_bank,

  output logic        job_push,
  output logic        job_final,
  output logic        job_term,
  output logic [10:0] job_pos,
  output logic [5:0]  job_state,
  output logic [7:0]  job_top,
  output logic        job_prev,
  input  logic [4:0]  job_free,
  input  logic [10:0] free_pos,

  output logic        evt_out_overrun,
  output logic        busy
);

  localparam logic [9:0] METRIC_INIT = 10'h380;

  // Metric words are processed in this order so that every word is read
  // before a new metric lands in it, with the lower pairs written one cycle
  // and the upper pairs five cycles after their read.
  function automatic logic [3:0] word_at(input logic [3:0] cycle);
    case (cycle)
      4'd5:    word_at = 4'd8;
      4'd6:    word_at = 4'd5;
      4'd7:    word_at = 4'd9;
      4'd8:    word_at = 4'd6;
      4'd9:    word_at = 4'd10;
      4'd10:   word_at = 4'd12;
      4'd11:   word_at = 4'd7;
      4'd12:   word_at = 4'd11;
      default: word_at = cycle;
    endcase
  endfunction

  function automatic logic larger(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] diff;
    diff = a - b;
    larger = !diff[9] && diff != 10'd0;
  endfunction

  // symbol and step counter
  logic       symbol_take;
  logic       run;
  logic [3:0] cycle;
  logic       step_first;
  logic       step_last;
  logic [3:0] soft_i;
  logic [3:0] soft_q;

  assign symbol_take = sym_valid && !sym_abort;

  gated_reg #(.WIDTH(10)) u_symbol (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (symbol_take),
    .d       ({sym_first, sym_last, sym_i, sym_q}),
    .q       ({step_first, step_last, soft_i, soft_q})
  );

  // The word to read is registered one-hot with the counter, so that each
  // select bit drives only its own 40 bits of the read multiplexer.
  logic [3:0]  read_word;
  logic [15:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      cycle       <= 4'd0;
      read_word   <= 4'd0;
      read_select <= 16'd0;
    end else if (symbol_take) begin
      a_step_spacing : assert (!run || cycle == 4'd15);
      run         <= 1'b1;
      cycle       <= 4'd0;
      read_word   <= word_at(4'd0);
      read_select <= 16'd1 << word_at(4'd0);
    end else if (run) begin
      cycle       <= cycle + 4'd1;
      read_word   <= word_at(cycle + 4'd1);
      read_select <= 16'd1 << word_at(cycle + 4'd1);
      if (cycle == 4'd15) begin
        run <= 1'b0;
      end
    end
  end

  // metric store, pair p holds states 2p and 2p+1
  logic [19:0] pair [32];

  // read stage
  logic [39:0]       read_metrics;
  logic signed [4:0] part_i;
  logic signed [4:0] part_q;
  logic signed [4:0] branch0;
  logic signed [4:0] branch1;

  always_comb begin
    read_metrics = 40'd0;
    for (int w = 0; w < 16; w++) begin
      read_metrics = read_metrics | ({40{read_select[w]}} & {pair[2 * w + 1], pair[2 * w]});
    end
    if (step_first) begin
      read_metrics = {4{METRIC_INIT}};
      if (read_word == 4'd0) begin
        read_metrics[9:0] = 10'd0;
      end
    end
  end

  // branch metrics of butterflies {read_word, j}, with c0 = m[2]^m[3]^m[4] and c1 = m[0]^m[2]^m[3]
  assign part_i  = 5'(signed'(soft_i));
  assign part_q  = 5'(signed'(soft_q));
  assign branch0 = ((^read_word[3:1]) ? -part_i : part_i) + ((^read_word[2:1]) ? -part_q : part_q);
  assign branch1 = ((^read_word[3:1]) ? -part_i : part_i) + ((^read_word[2:1]) ? part_q : -part_q);

  // the metric differences are formed here to shorten the compare
  logic [9:0] read_diff0;
  logic [9:0] read_diff1;

  assign read_diff0 = read_metrics[19:10] - read_metrics[9:0];
  assign read_diff1 = read_metrics[39:30] - read_metrics[29:20];

  // add-compare-select stage
  logic              acs_valid;
  logic [3:0]        acs_word;
  logic [39:0]       acs_metrics;
  logic [9:0]        acs_diff0;
  logic [9:0]        acs_diff1;
  logic signed [4:0] acs_branch0;
  logic signed [4:0] acs_branch1;
  logic              acs_begin;
  logic              acs_end;
  logic              acs_first;
  logic              acs_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= run;
    end
  end

  gated_reg #(.WIDTH(78)) u_acs (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (run),
    .d       ({read_word, read_metrics, read_diff0, read_diff1, branch0, branch1,
               cycle == 4'd0, cycle == 4'd15, step_first, step_last}),
    .q       ({acs_word, acs_metrics, acs_diff0, acs_diff1, acs_branch0, acs_branch1,
               acs_begin, acs_end, acs_first, acs_last})
  );

  logic [9:0] lower_new [2];
  logic [9:0] upper_new [2];
  logic [1:0] lower_take;
  logic [1:0] upper_take;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [9:0] old0;
      logic [9:0] old1;
      logic [9:0] branch;
      logic [9:0] lower_diff;
      logic [9:0] upper_diff;

      old0   = acs_metrics[20 * j +: 10];
      old1   = acs_metrics[20 * j + 10 +: 10];
      branch = 10'(j == 0 ? acs_branch0 : acs_branch1);

      lower_diff    = (j == 0 ? acs_diff0 : acs_diff1) - (branch << 1);
      upper_diff    = (j == 0 ? acs_diff0 : acs_diff1) + (branch << 1);
      lower_take[j] = !lower_diff[9] && lower_diff != 10'd0;
      upper_take[j] = !upper_diff[9] && upper_diff != 10'd0;
      lower_new[j]  = lower_take[j] ? old1 - branch : old0 + branch;
      upper_new[j]  = upper_take[j] ? old1 + branch : old0 - branch;
    end
  end

  // upper pairs wait four cycles before they are written back
  logic [3:0][24:0] chain;
  logic             chain_busy;

  assign chain_busy = acs_valid || chain[0][24] || chain[1][24] || chain[2][24] || chain[3][24];

  gated_reg #(.WIDTH(100)) u_chain (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (chain_busy),
    .d       ({chain[2:0], {acs_valid, acs_word, upper_new[1], upper_new[0]}}),
    .q       (chain)
  );

  for (genvar p = 0; p < 32; p++) begin : g_pair
    if (p < 16) begin : g_lower
      gated_reg #(.WIDTH(20)) u_pair (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (acs_valid && acs_word == 4'(p)),
        .d       ({lower_new[1], lower_new[0]}),
        .q       (pair[p])
      );
    end else begin : g_upper
      gated_reg #(.WIDTH(20)) u_pair (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (chain[3][24] && chain[3][23:20] == 4'(p - 16)),
        .d       (chain[3][19:0]),
        .q       (pair[p])
      );
    end
  end

  // decision word
  logic [63:0] decisions;

  gated_reg #(.WIDTH(64)) u_decisions (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (acs_valid),
    .d       ({decisions[59:0], upper_take[1], upper_take[0], lower_take[1], lower_take[0]}),
    .q       (decisions)
  );

  for (genvar c = 0; c < 16; c++) begin : g_word
    localparam int Y = int'(word_at(4'(c)));
    assign dec_word[2 * Y]      = decisions[4 * (15 - c)];
    assign dec_word[2 * Y + 1]  = decisions[4 * (15 - c) + 1];
    assign dec_word[2 * Y + 32] = decisions[4 * (15 - c) + 2];
    assign dec_word[2 * Y + 33] = decisions[4 * (15 - c) + 3];
  end

  // best state: pairs, then halves, then the running best
  logic        pick_valid;
  logic        pick_begin;
  logic        pick_end;
  logic [3:0]  pick_word;
  logic [19:0] pick_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= acs_valid;
    end
  end

  gated_reg #(.WIDTH(26)) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (acs_valid),
    .d       ({acs_begin, acs_end, acs_word, lower_new[1], lower_new[0]}),
    .q       ({pick_begin, pick_end, pick_word, pick_lower})
  );

  logic       lower_odd;
  logic       upper_odd;
  logic       half_valid;
  logic       half_begin;
  logic       half_end;
  logic [9:0] half_lower;
  logic [9:0] half_upper;
  logic [5:0] half_lower_state;
  logic [5:0] half_upper_state;

  assign lower_odd = larger(pick_lower[19:10], pick_lower[9:0]);
  assign upper_odd = larger(chain[0][19:10], chain[0][9:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= pick_valid;
    end
  end

  gated_reg #(.WIDTH(34)) u_half (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (pick_valid),
    .d       ({pick_begin, pick_end,
               lower_odd ? pick_lower[19:10] : pick_lower[9:0], {1'b0, pick_word, lower_odd},
               upper_odd ? chain[0][19:10] : chain[0][9:0], {1'b1, pick_word, upper_odd}}),
    .q       ({half_begin, half_end, half_lower, half_lower_state, half_upper, half_upper_state})
  );

  // on a tie the lower half holds the lower state number
  logic       upper_wins;
  logic       top_valid;
  logic       top_begin;
  logic       top_end;
  logic [9:0] top_metric;
  logic [5:0] top_state;

  assign upper_wins = larger(half_upper, half_lower);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= half_valid;
    end
  end

  gated_reg #(.WIDTH(18)) u_top (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (half_valid),
    .d       ({half_begin, half_end,
               upper_wins ? half_upper : half_lower,
               upper_wins ? half_upper_state : half_lower_state}),
    .q       ({top_begin, top_end, top_metric, top_state})
  );

  logic       best_done;
  logic       best_load;
  logic [9:0] best_metric;
  logic [5:0] best_state;

  assign best_load = top_valid && (top_begin || larger(top_metric, best_metric) ||
                                   (top_metric == best_metric && top_state < best_state));

  gated_reg #(.WIDTH(16)) u_best (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (best_load),
    .d       ({top_metric, top_state}),
    .q       ({best_metric, best_state})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_done <= 1'b0;
    end else begin
      best_done <= top_valid && top_end;
    end
  end

  // frame bookkeeping at the end of each step
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_DROP
  } frame_state_t;

  frame_state_t frame_state;
  logic [10:0]  write_pos;
  logic [7:0]   addr;
  logic         first_block;

  logic       step_end;
  logic       in_frame;
  logic [7:0] step_addr;
  logic       step_first_block;
  logic       entering;
  logic       ring_full;
  logic       overrun;
  logic       write;

  // The ring is full when the next word would land on the oldest word that
  // the traceback still holds (write_pos = free_pos + 1024).
  assign step_end         = acs_valid && acs_end;
  assign in_frame         = acs_first || frame_state == FRAME_OPEN;
  assign step_addr        = acs_first ? 8'd0 : addr;
  assign step_first_block = acs_first || first_block;
  assign entering         = step_addr == 8'd0;
  assign ring_full        = write_pos[9:0] == free_pos[9:0] && write_pos[10] != free_pos[10];
  assign overrun          = in_frame && (ring_full || (entering && job_free < 5'd2));
  assign write            = in_frame && !overrun;

  // abort markers wait until every step before them has been booked
  logic marker_pending;
  logic quiet;
  logic marker_go;

  logic       pend_valid;
  logic       pend_wait;
  logic       pend_final;
  logic       pend_term;
  logic [7:0] pend_top;
  logic       pend_prev;

  assign quiet     = !symbol_take && !run && !acs_valid && !pick_valid && !half_valid &&
                     !top_valid && !best_done && !pend_valid;
  assign marker_go = marker_pending && quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state     <= FRAME_IDLE;
      write_pos       <= 11'd0;
      addr            <= 8'd0;
      first_block     <= 1'b0;
      marker_pending  <= 1'b0;
      dec_valid       <= 1'b0;
      dec_bank        <= 2'd0;
      dec_addr        <= 8'd0;
      evt_out_overrun <= 1'b0;
      pend_valid      <= 1'b0;
      pend_wait       <= 1'b0;
      pend_final      <= 1'b0;
      pend_term       <= 1'b0;
      pend_top        <= 8'd0;
      pend_prev       <= 1'b0;
    end else begin
      a_marker_order : assert (!(symbol_take && marker_pending));
      dec_valid       <= step_end && write;
      evt_out_overrun <= step_end && overrun;

      if (job_push) begin
        pend_valid <= 1'b0;
      end

      if (sym_valid && sym_abort) begin
        marker_pending <= 1'b1;
      end else if (marker_go) begin
        marker_pending <= 1'b0;
      end

      if (step_end) begin
        dec_bank <= write_pos[9:8];
        dec_addr <= write_pos[7:0];

        if (write) begin
          frame_state <= FRAME_OPEN;
          write_pos   <= write_pos + 11'd1;

          if (acs_last) begin
            frame_state <= FRAME_IDLE;
            pend_valid  <= 1'b1;
            pend_wait   <= 1'b1;
            pend_final  <= 1'b1;
            pend_term   <= 1'b0;
            pend_top    <= step_addr;
            pend_prev   <= !step_first_block;
          end else begin
            addr        <= step_addr + 8'd1;
            first_block <= step_first_block && step_addr != 8'd255;
            if (step_addr == 8'd255 && !step_first_block) begin
              pend_valid <= 1'b1;
              pend_wait  <= 1'b1;
              pend_final <= 1'b0;
              pend_term  <= 1'b0;
            end
          end
        end else if (overrun) begin
          frame_state <= acs_last ? FRAME_IDLE : FRAME_DROP;
          pend_valid  <= 1'b1;
          pend_wait   <= 1'b1;
          pend_final  <= 1'b0;
          pend_term   <= 1'b1;
        end else if (acs_last) begin
          frame_state <= FRAME_IDLE;
        end
      end

      if (marker_go) begin
        frame_state <= FRAME_IDLE;
        if (frame_state != FRAME_DROP) begin
          pend_valid <= 1'b1;
          pend_wait  <= 1'b0;
          pend_final <= 1'b0;
          pend_term  <= 1'b1;
        end
      end
    end
  end

  // A job is pushed after the write of its last step, so write_pos is the
  // position after that step, and for a termination the position after the
  // frame's last written step.
  assign job_push  = pend_valid && (!pend_wait || best_done);
  assign job_final = pend_final;
  assign job_term  = pend_term;
  assign job_pos   = write_pos;
  assign job_state = best_state;
  assign job_top   = pend_top;
  assign job_prev  = pend_prev;

  // the traceback leaves the next cycle free on the bank that this step writes
  assign dec_next      = step_end;
  assign dec_next_bank = write_pos[9:8];

  assign busy = frame_state != FRAME_IDLE || marker_pending || !quiet;

endmodule
