module rx_back (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ring_abort,

  input  logic                 desc_start,
  input  logic [15:0]          desc_start_seq,
  input  logic                 desc_sfd,
  input  logic [15:0]          desc_payload_seq,
  input  logic [11:0]          desc_bytes,
  input  logic                 desc_cancel,
  input  logic                 desc_abort,

  input  logic                 ref_valid,
  input  logic [15:0]          ref_seq,
  input  logic                 ref_pad,
  output eqrx_pkg::chip_tag_t  ref_tag,

  input  logic                 cfg_trace,
  input  logic [3:0]           cfg_kp,
  input  logic [3:0]           cfg_ki,
  input  logic [3:0]           cfg_mu_train,
  input  logic [3:0]           cfg_mu_data,
  input  logic [10:0]          cfg_ref_amp,
  input  logic [3:0]           cfg_soft_shift,
  output logic                 frame_trace,
  output logic [3:0]           frame_kp,
  output logic [3:0]           frame_ki,
  output logic [3:0]           frame_mu_train,
  output logic [3:0]           frame_mu_data,
  output logic [10:0]          frame_ref_amp,
  output logic [3:0]           frame_soft_shift,

  output logic                 idle,
  output logic                 next_valid,
  output logic [15:0]          next_start,
  output logic                 frame_abort,
  output logic                 frame_abort_id,
  output logic                 evt_lag_late,
  output logic [1:0]           state,
  output logic [2:0]           queue_count
);

  import eqrx_pkg::*;

  // Descriptor queue, shifted down as the head leaves, so entry 0 is always the head and the
  // chip compares need no multiplexer. Four entries cover the frames that can lie between
  // the reader and the live side with the shortest frame.
  localparam int DEPTH = 4;

  logic [2:0]  count;
  logic        has_sfd [DEPTH];
  logic [15:0] start   [DEPTH];
  logic [15:0] payload [DEPTH];
  logic [11:0] bytes   [DEPTH];
  logic        tail_open;

  assign queue_count = count;

  // the next frame for the capture unit, the oldest one whose TRAIN has not begun
  assign idle       = state == MODE_IDLE;
  assign next_valid = idle ? (count != 3'd0) : (count > 3'd1);
  assign next_start = idle ? start[0] : start[1];

  // chip a against the head
  logic        chip;
  logic [15:0] from_start;
  logic [15:0] from_payload;
  logic        at_start;
  logic        past_start;
  logic        at_payload;
  logic        past_payload;
  logic        sfd_period;
  logic [7:0]  chip_index;
  logic [1:0]  chip_pos;

  assign chip         = ref_valid & ~ref_pad;
  assign from_start   = ref_seq - start[0];
  assign from_payload = ref_seq - payload[0];
  assign at_start     = (count != 3'd0) & (ref_seq == start[0]);
  assign past_start   = (count != 3'd0) & ~from_start[15] & (ref_seq != start[0]);
  assign at_payload   = has_sfd[0] & (ref_seq == payload[0]);
  assign past_payload = has_sfd[0] & ~from_payload[15] & (ref_seq != payload[0]);
  assign sfd_period   = has_sfd[0] & (from_payload[15:5] == 11'h7FF);
  assign chip_index   = from_start[7:0];
  assign chip_pos     = from_payload[1:0];

  // chip step on the head descriptor
  logic [16:0] chips_left;
  logic [1:0]  chip_state;
  logic [1:0]  chip_mode;
  logic        pop;
  logic        start_tag;
  logic        payload_tag;
  logic        last_tag;
  logic        late_start;
  logic        late_payload;

  always_comb begin
    chip_state   = state;
    chip_mode    = MODE_IDLE;
    pop          = 1'b0;
    start_tag    = 1'b0;
    payload_tag  = 1'b0;
    last_tag     = 1'b0;
    late_start   = 1'b0;
    late_payload = 1'b0;

    if (chip) begin
      case (state)
        MODE_IDLE: begin
          if (at_start) begin
            chip_state = MODE_TRAIN;
            chip_mode  = MODE_TRAIN;
            start_tag  = 1'b1;
          end else if (past_start) begin
            pop        = 1'b1;
            late_start = 1'b1;
          end
        end

        MODE_TRAIN: begin
          chip_mode = MODE_TRAIN;
          if (at_payload) begin
            chip_state  = MODE_DATA;
            chip_mode   = MODE_DATA;
            payload_tag = 1'b1;
          end else if (past_payload) begin
            chip_state   = MODE_IDLE;
            chip_mode    = MODE_IDLE;
            pop          = 1'b1;
            late_payload = 1'b1;
          end
        end

        MODE_DATA: begin
          chip_mode = MODE_DATA;
          if (chips_left == 17'd1) begin
            chip_state = MODE_IDLE;
            pop        = 1'b1;
            last_tag   = 1'b1;
          end
        end

        default: begin
          chip_state = MODE_IDLE;
        end
      endcase
    end
  end

  // Descriptor events act on the newest entry, judged on the queue before the chip step.
  // When the head leaves in the same cycle, every index below is one lower.
  logic       remove_head;
  logic       drop_tail;
  logic       head_dropped;
  logic       full;
  logic       start_taken;
  logic       start_lost;
  logic       sfd_taken;
  logic [2:0] kept;
  logic [2:0] start_slot;
  logic [2:0] sfd_slot;

  assign drop_tail    = (desc_cancel | desc_abort) & tail_open & ~ring_abort;
  assign head_dropped = drop_tail & (count == 3'd1);
  assign remove_head  = pop | head_dropped;
  assign full         = count == 3'(DEPTH);
  assign start_taken  = desc_start & ~ring_abort & (~full | remove_head);
  assign start_lost   = desc_start & ~ring_abort & full & ~remove_head;
  assign kept         = count - 3'(remove_head);
  assign start_slot   = kept;
  assign sfd_slot     = kept - 3'd1;
  assign sfd_taken    = desc_sfd & tail_open & ~ring_abort & (kept != 3'd0);

  // queue and state update
  logic [1:0] state_next;
  logic [2:0] count_next;
  logic       open_next;
  logic       abort_now;
  logic       late;

  assign late = late_start | late_payload | start_lost;

  always_comb begin
    state_next = chip_state;
    count_next = kept - 3'(drop_tail & ~head_dropped) + 3'(start_taken);
    open_next  = desc_start ? start_taken : tail_open & ~drop_tail & ~(remove_head & (count == 3'd1));
    abort_now  = late_payload;

    if (head_dropped & (chip_state != MODE_IDLE)) begin
      state_next = MODE_IDLE;
      abort_now  = abort_now | desc_abort;
    end

    if (ring_abort) begin
      state_next = MODE_IDLE;
      count_next = '0;
      open_next  = 1'b0;
      abort_now  = abort_now | (chip_state != MODE_IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= MODE_IDLE;
      count        <= '0;
      tail_open    <= 1'b0;
      frame_abort  <= 1'b0;
      evt_lag_late <= 1'b0;
    end else begin
      state        <= state_next;
      count        <= count_next;
      tail_open    <= open_next;
      frame_abort  <= abort_now;
      evt_lag_late <= late;
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        shift;
    logic        write_start;
    logic        write_sfd;
    logic        above_sfd;
    logic [15:0] above_start;
    logic [15:0] above_payload;
    logic [11:0] above_bytes;
    logic        start_clk;
    logic        sfd_clk;
    logic        sfd_q;
    logic [15:0] start_q;
    logic [15:0] payload_q;
    logic [11:0] bytes_q;

    if (entry < DEPTH - 1) begin : g_above
      assign shift         = remove_head & (count > 3'(entry + 1));
      assign above_sfd     = has_sfd[entry+1];
      assign above_start   = start[entry+1];
      assign above_payload = payload[entry+1];
      assign above_bytes   = bytes[entry+1];
    end else begin : g_top
      assign shift         = 1'b0;
      assign above_sfd     = 1'b0;
      assign above_start   = '0;
      assign above_payload = '0;
      assign above_bytes   = '0;
    end

    assign write_start = start_taken & (start_slot == 3'(entry));
    assign write_sfd   = sfd_taken & (sfd_slot == 3'(entry));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sfd_q <= 1'b0;
      end else if (write_start | write_sfd) begin
        sfd_q <= write_sfd;
      end else if (remove_head) begin
        sfd_q <= above_sfd;
      end
    end

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (write_start | shift),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q <= '0;
      end else if (write_start) begin
        start_q <= desc_start_seq;
      end else begin
        start_q <= above_start;
      end
    end

    clock_gate u_sfd_gate (
      .clk         (clk),
      .enable      (write_sfd | shift),
      .test_enable (scan_en),
      .gated_clk   (sfd_clk)
    );

    always_ff @(posedge sfd_clk or negedge rst_n) begin
      if (!rst_n) begin
        payload_q <= '0;
        bytes_q   <= '0;
      end else if (write_sfd) begin
        payload_q <= desc_payload_seq;
        bytes_q   <= desc_bytes;
      end else begin
        payload_q <= above_payload;
        bytes_q   <= above_bytes;
      end
    end

    assign has_sfd[entry] = sfd_q;
    assign start[entry]   = start_q;
    assign payload[entry] = payload_q;
    assign bytes[entry]   = bytes_q;
  end

  // payload countdown from 4T - 1 after the first payload chip
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (chip & (payload_tag | (state == MODE_DATA))),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_left <= '0;
    end else if (payload_tag) begin
      chips_left <= {bytes[0], 5'd0} + 17'd23;
    end else begin
      chips_left <= chips_left - 17'd1;
    end
  end

  // frame number and abort report
  logic frame_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_id       <= 1'b0;
      frame_abort_id <= 1'b0;
    end else begin
      if (start_tag) begin
        frame_id <= ~frame_id;
      end
      frame_abort_id <= start_tag ? ~frame_id : frame_id;
    end
  end

  // tag of the chip, held until the next one
  chip_tag_t tag_next;
  logic      tag_clk;

  always_comb begin
    tag_next.mode          = chip_mode;
    tag_next.first         = start_tag;
    tag_next.payload_first = payload_tag;
    tag_next.last          = last_tag;
    tag_next.frame_id      = start_tag ? ~frame_id : frame_id;
    tag_next.ref_i         = PILOT_I[chip_index[4:0]] ^ sfd_period;
    tag_next.ref_q         = PILOT_Q[chip_index[4:0]] ^ sfd_period;
    tag_next.chip_pos      = chip_pos;
    tag_next.index         = chip_index;
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tag <= '0;
    end else begin
      ref_tag <= tag_next;
    end
  end

  // configuration copied at the first TRAIN chip
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_tag),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_trace      <= 1'b0;
      frame_kp         <= RESET_KP;
      frame_ki         <= RESET_KI;
      frame_mu_train   <= RESET_MU_TRAIN;
      frame_mu_data    <= RESET_MU_DATA;
      frame_ref_amp    <= RESET_REF_AMP;
      frame_soft_shift <= RESET_SOFT_SHIFT;
    end else begin
      frame_trace      <= cfg_trace;
      frame_kp         <= cfg_kp;
      frame_ki         <= cfg_ki;
      frame_mu_train   <= cfg_mu_train;
      frame_mu_data    <= cfg_mu_data;
      frame_ref_amp    <= cfg_ref_amp;
      frame_soft_shift <= cfg_soft_shift;
    end
  end

endmodule
