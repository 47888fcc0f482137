module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_push,
  input  logic        job_final,
  input  logic        job_term,
  input  logic [10:0] job_pos,
  input  logic [5:0]  job_state,
  input  logic [7:0]  job_top,
  input  logic        job_prev,
  output logic [4:0]  job_free,
  output logic [10:0] free_pos,

  input  logic        dec_next,
  input  logic [1:0]  dec_next_bank,

  output logic        rd_valid,
  output logic [1:0]  rd_bank,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  output logic        byte_error,
  input  logic        byte_ready,
  output logic        busy
);

  localparam int DEPTH = 16;

  // job queue, entry {final, prev or term, pos, field}, where field is the
  // top of a final job, the count of terminating bytes of a termination and
  // the start state of a block pass
  logic [20:0] entry [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  entries;
  logic [3:0]  newest;
  logic        pop;
  logic        merge;
  logic        append;
  logic [20:0] incoming;
  logic [20:0] merged;
  logic        head_final;
  logic        head_term;

  assign newest     = tail - 4'd1;
  assign incoming   = {job_final, job_final ? job_prev : job_term, job_pos,
                       job_final ? job_top : job_term ? 8'd1 : {2'b00, job_state}};
  assign head_final = entry[head][20];
  assign head_term  = !entry[head][20] && entry[head][19];

  // Terminations of frames that overran back to back share one entry and
  // count their terminating bytes, so the queue cannot be filled by them.
  // The shared entry releases up to the later frame's position.
  assign merge  = job_push && job_term && entries != 5'd0 && !(pop && entries == 5'd1) &&
                  !entry[newest][20] && entry[newest][19];
  assign append = job_push && !merge;

  always_comb begin
    merged = {2'b01, job_pos, entry[newest][7:0]};
    if (entry[newest][7:0] != 8'd255) begin
      merged[7:0] = entry[newest][7:0] + 8'd1;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    gated_reg #(.WIDTH(21)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  ((append && tail == 4'(k)) || (merge && newest == 4'(k))),
      .d       (merge ? merged : incoming),
      .q       (entry[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= 4'd0;
      tail    <= 4'd0;
      entries <= 5'd0;
    end else begin
      a_queue_room : assert (!(append && !pop && entries == 5'(DEPTH)));
      if (append) begin
        tail <= tail + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
      entries <= entries + 5'(append) - 5'(pop);
    end
  end

  assign job_free = 5'(DEPTH) - entries;

  // job in progress
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CONV,
    PHASE_WAIT,
    PHASE_EMIT,
    PHASE_TERM
  } phase_t;

  phase_t      phase;
  logic        run_final;
  logic [10:0] run_pos;
  logic [7:0]  run_top;

  logic        buffer_idle;
  logic        filling;
  logic [5:0]  drain_bytes;
  logic [7:0]  term_left;

  assign buffer_idle = !filling && drain_bytes == 6'd0 && term_left == 8'd0;

  // pass set-up, for the popped job or for its second pass
  logic       setup;
  logic       setup_final;
  logic       setup_prev;
  logic       setup_later;
  logic [9:0] setup_pos;
  logic [7:0] setup_top;
  logic [5:0] setup_state;
  logic       decode_pass;
  logic       first_of_two;
  logic       last_pass;

  logic       reading;
  logic       hold;
  logic       advance;
  logic       pass_end;
  logic       pass_more;
  logic       pass_last;
  logic [5:0] pass_bytes;
  logic [9:0] pos;
  logic [8:0] conv_left;
  logic [8:0] emit_left;
  logic [5:0] start_state;
  logic       next_first;

  // A write takes its bank's port, so a read of that bank waits a cycle with
  // the position and counters held.
  assign reading  = phase == PHASE_CONV || phase == PHASE_EMIT;
  assign hold     = reading && dec_next && dec_next_bank == pos[9:8];
  assign advance  = reading && !hold;
  assign pop      = phase == PHASE_IDLE && entries != 5'd0;
  assign pass_end = phase == PHASE_EMIT && emit_left == 9'd1 && !hold;
  assign setup    = (pop && !head_term) || (pass_end && pass_more);

  always_comb begin
    if (phase == PHASE_IDLE) begin
      setup_final = head_final;
      setup_pos   = entry[head][17:8];
      setup_state = entry[head][5:0];
      setup_top   = entry[head][7:0];
      setup_prev  = entry[head][19];
      setup_later = 1'b0;
    end else begin
      setup_final = run_final;
      setup_pos   = run_pos[9:0];
      setup_state = 6'd0;
      setup_top   = run_top;
      setup_prev  = 1'b1;
      setup_later = 1'b1;
    end
  end

  // A final traceback starts at state 0 on the frame's last step. When a
  // block before the last one is still undecoded, the first pass emits that
  // block and a second pass over the last block emits the rest, because the
  // reversal buffer holds one block. Every pass starts reading at the step
  // before the job's position.
  assign decode_pass  = !setup_final;
  assign first_of_two = setup_final && setup_prev && !setup_later;
  assign last_pass    = setup_final && !first_of_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos         <= 10'd0;
      conv_left   <= 9'd0;
      emit_left   <= 9'd0;
      start_state <= 6'd0;
      next_first  <= 1'b0;
      pass_more   <= 1'b0;
      pass_last   <= 1'b0;
      pass_bytes  <= 6'd0;
    end else begin
      if (setup) begin
        pos         <= setup_pos - 10'd1;
        start_state <= setup_final ? 6'd0 : setup_state;
        next_first  <= 1'b1;
        if (decode_pass) begin
          conv_left  <= 9'd256;
          emit_left  <= 9'd256;
          pass_more  <= 1'b0;
          pass_last  <= 1'b0;
          pass_bytes <= 6'd32;
        end else if (first_of_two) begin
          conv_left  <= 9'(setup_top) + 9'd1;
          emit_left  <= 9'd256;
          pass_more  <= setup_top != 8'd5;
          pass_last  <= setup_top == 8'd5;
          pass_bytes <= 6'd32;
        end else begin
          conv_left  <= 9'd6;
          emit_left  <= 9'(setup_top) - 9'd5;
          pass_more  <= 1'b0;
          pass_last  <= last_pass;
          pass_bytes <= 6'((setup_top - 8'd5) >> 3);
        end
      end else if (advance) begin
        pos        <= pos - 10'd1;
        next_first <= 1'b0;
        if (phase == PHASE_CONV) begin
          conv_left <= conv_left - 9'd1;
        end else begin
          emit_left <= emit_left - 9'd1;
        end
      end
    end
  end

  // phase sequence
  logic term_go;

  assign term_go = phase == PHASE_TERM && buffer_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= PHASE_IDLE;
      run_final <= 1'b0;
      run_pos   <= 11'd0;
      run_top   <= 8'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (pop) begin
            run_final <= head_final;
            run_pos   <= entry[head][18:8];
            run_top   <= head_final || head_term ? entry[head][7:0] : 8'd255;
            phase     <= head_term ? PHASE_TERM : PHASE_CONV;
          end
        end
        PHASE_CONV: begin
          if (advance && conv_left == 9'd1) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (buffer_idle) begin
            phase <= PHASE_EMIT;
          end
        end
        PHASE_EMIT: begin
          if (pass_end) begin
            phase <= pass_more ? PHASE_CONV : PHASE_IDLE;
          end
        end
        PHASE_TERM: begin
          if (buffer_idle) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Free pointer. A block pass releases up to the start of the block that it
  // converged on (run_top is 255 for it), a final pass and a termination up
  // to the job's position. The pointer moves as a pass issues its last read,
  // which reaches the bank a cycle before any write that the move allows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pos <= 11'd0;
    end else if (pass_end) begin
      free_pos <= pass_last ? run_pos : run_pos + {3'b111, ~run_top};
    end else if (term_go) begin
      free_pos <= run_pos;
    end
  end

  // survivor reads, tagged down to the word that returns three cycles later
  logic       tag_first;
  logic       tag_emit;
  logic       tag_end;
  logic [2:0] late_valid;
  logic [2:0] late_first;
  logic [2:0] late_emit;
  logic [2:0] late_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_bank    <= 2'd0;
      rd_addr    <= 8'd0;
      tag_first  <= 1'b0;
      tag_emit   <= 1'b0;
      tag_end    <= 1'b0;
      late_valid <= 3'b000;
      late_first <= 3'b000;
      late_emit  <= 3'b000;
      late_end   <= 3'b000;
    end else begin
      rd_valid   <= advance;
      rd_bank    <= pos[9:8];
      rd_addr    <= pos[7:0];
      tag_first  <= next_first;
      tag_emit   <= phase == PHASE_EMIT;
      tag_end    <= pass_end;
      late_valid <= {late_valid[1:0], rd_valid};
      late_first <= {late_first[1:0], tag_first};
      late_emit  <= {late_emit[1:0], tag_emit};
      late_end   <= {late_end[1:0], tag_end};
    end
  end

  // end of pass, kept apart from the set-up of the next pass
  logic [5:0] end_bytes;
  logic       end_last;

  gated_reg #(.WIDTH(7)) u_end (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (pass_end),
    .d       ({pass_bytes, pass_last}),
    .q       ({end_bytes, end_last})
  );

  // trellis walk
  logic [5:0] state;
  logic [5:0] current;
  logic       word_valid;
  logic       word_emit;
  logic       word_end;

  assign word_valid = late_valid[2];
  assign word_emit  = late_emit[2];
  assign word_end   = late_end[2];
  assign current    = late_first[2] ? start_state : state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 6'd0;
    end else if (word_valid) begin
      state <= {current[4:0], rd_data[current]};
    end
  end

  // reversal buffer, last pushed bit (lowest step) on top
  logic [255:0] stack;
  logic         push;
  logic         accept;
  logic         pop_byte;

  assign push     = word_valid && word_emit;
  assign accept   = byte_valid && byte_ready;
  assign pop_byte = accept && drain_bytes != 6'd0;

  gated_reg #(.WIDTH(256)) u_stack (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (push || pop_byte),
    .d       (push ? {stack[254:0], current[5]} : {8'h00, stack[255:8]}),
    .q       (stack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling     <= 1'b0;
      drain_bytes <= 6'd0;
      term_left   <= 8'd0;
    end else begin
      if (phase == PHASE_WAIT && buffer_idle) begin
        filling <= 1'b1;
      end

      if (word_valid && word_end) begin
        filling     <= 1'b0;
        drain_bytes <= end_bytes;
      end else if (pop_byte) begin
        drain_bytes <= drain_bytes - 6'd1;
      end

      if (term_go) begin
        term_left <= run_top;
      end else if (accept && drain_bytes == 6'd0) begin
        term_left <= term_left - 8'd1;
      end
    end
  end

  // bytes to the output FIFO
  assign byte_valid = drain_bytes != 6'd0 || term_left != 8'd0;
  assign byte_data  = drain_bytes != 6'd0 ? stack[7:0] : 8'h00;
  assign byte_last  = drain_bytes != 6'd0 ? end_last && drain_bytes == 6'd1 : 1'b1;
  assign byte_error = drain_bytes == 6'd0;

  assign busy = entries != 5'd0 || phase != PHASE_IDLE || !buffer_idle || rd_valid || |late_valid;

endmodule
