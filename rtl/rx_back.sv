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

  output logic                 recentre_ok,
  output logic                 frame_abort,
  output logic                 frame_abort_id,
  output logic                 evt_lag_late,
  output logic [1:0]           state,
  output logic [1:0]           queue_count
);

  import eqrx_pkg::*;

  // descriptor queue, two entries used as a ring
  logic             entry_valid   [2];
  logic             entry_has_sfd [2];
  logic [1:0][15:0] entry_start;
  logic [1:0][15:0] entry_payload;
  logic [1:0][11:0] entry_bytes;
  logic             head;
  logic             tail_open;
  logic [11:0]      frame_bytes;

  assign queue_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign frame_bytes = entry_bytes[head];
  assign recentre_ok = (state == MODE_IDLE) & (queue_count == 2'd0);

  // chip a against both entries, the head selecting only the results
  logic        chip;
  logic [15:0] from_start   [2];
  logic [15:0] from_payload [2];
  logic        entry_at_start     [2];
  logic        entry_past_start   [2];
  logic        entry_at_payload   [2];
  logic        entry_past_payload [2];
  logic        entry_sfd_period   [2];

  assign chip = ref_valid & ~ref_pad;

  for (genvar entry = 0; entry < 2; entry++) begin : g_compare
    assign from_start[entry]         = ref_seq - entry_start[entry];
    assign from_payload[entry]       = ref_seq - entry_payload[entry];
    assign entry_at_start[entry]     = entry_valid[entry] & (ref_seq == entry_start[entry]);
    assign entry_past_start[entry]   = entry_valid[entry] & ~from_start[entry][15] & (ref_seq != entry_start[entry]);
    assign entry_at_payload[entry]   = entry_has_sfd[entry] & (ref_seq == entry_payload[entry]);
    assign entry_past_payload[entry] = entry_has_sfd[entry] & ~from_payload[entry][15]
                                     & (ref_seq != entry_payload[entry]);
    assign entry_sfd_period[entry]   = entry_has_sfd[entry] & (from_payload[entry][15:5] == 11'h7FF);
  end

  logic [7:0] chip_index;
  logic [1:0] chip_pos;

  assign chip_index = head ? from_start[1][7:0] : from_start[0][7:0];
  assign chip_pos   = head ? from_payload[1][1:0] : from_payload[0][1:0];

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
          if (entry_at_start[head]) begin
            chip_state = MODE_TRAIN;
            chip_mode  = MODE_TRAIN;
            start_tag  = 1'b1;
          end else if (entry_past_start[head]) begin
            pop        = 1'b1;
            late_start = 1'b1;
          end
        end

        MODE_TRAIN: begin
          chip_mode = MODE_TRAIN;
          if (entry_at_payload[head]) begin
            chip_state  = MODE_DATA;
            chip_mode   = MODE_DATA;
            payload_tag = 1'b1;
          end else if (entry_past_payload[head]) begin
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

  // descriptor events act on the newest entry, judged on the queue before the chip step
  // A new descriptor goes behind the head, or into the head's slot when the head leaves
  // in the same cycle.
  logic full;
  logic tail;
  logic start_slot;
  logic start_taken;
  logic start_lost;
  logic drop_tail;
  logic write_start [2];
  logic write_sfd   [2];

  assign full           = entry_valid[0] & entry_valid[1];
  assign tail           = full ? ~head : head;
  assign start_slot     = (entry_valid[head] & ~full) ? ~head : head;
  assign start_taken    = desc_start & ~ring_abort & (~full | pop);
  assign start_lost     = desc_start & ~ring_abort & full & ~pop;
  assign drop_tail      = (desc_cancel | desc_abort) & tail_open & ~ring_abort;
  assign write_start[0] = start_taken & ~start_slot;
  assign write_start[1] = start_taken & start_slot;
  assign write_sfd[0]   = desc_sfd & tail_open & ~ring_abort & ~tail;
  assign write_sfd[1]   = desc_sfd & tail_open & ~ring_abort & tail;

  // queue and state update
  logic [1:0] state_next;
  logic       head_next;
  logic       valid_next [2];
  logic       open_next;
  logic       abort_now;
  logic       late;
  logic       head_dropped;

  assign head_dropped = drop_tail & ~full;
  assign late         = late_start | late_payload | start_lost;

  always_comb begin
    state_next    = chip_state;
    head_next     = head ^ (pop | (head_dropped & entry_valid[head]));
    valid_next[0] = entry_valid[0] & ~((pop | head_dropped) & ~head) & ~(drop_tail & full & ~tail)
                  | write_start[0];
    valid_next[1] = entry_valid[1] & ~((pop | head_dropped) & head) & ~(drop_tail & full & tail)
                  | write_start[1];
    open_next     = desc_start ? start_taken : tail_open & ~drop_tail & ~(pop & ~full);
    abort_now     = late_payload;

    if (head_dropped & (chip_state != MODE_IDLE)) begin
      state_next = MODE_IDLE;
      abort_now  = abort_now | desc_abort;
    end

    if (ring_abort) begin
      state_next    = MODE_IDLE;
      valid_next[0] = 1'b0;
      valid_next[1] = 1'b0;
      open_next     = 1'b0;
      abort_now     = abort_now | (chip_state != MODE_IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= MODE_IDLE;
      head           <= 1'b0;
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      tail_open      <= 1'b0;
      frame_abort    <= 1'b0;
      evt_lag_late   <= 1'b0;
    end else begin
      state          <= state_next;
      head           <= head_next;
      entry_valid[0] <= valid_next[0];
      entry_valid[1] <= valid_next[1];
      tail_open      <= open_next;
      frame_abort    <= abort_now;
      evt_lag_late   <= late;
    end
  end

  // entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        start_clk;
    logic        sfd_clk;
    logic [15:0] start;
    logic [15:0] payload;
    logic [11:0] bytes;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_has_sfd[entry] <= 1'b0;
      end else if (write_start[entry] | write_sfd[entry]) begin
        entry_has_sfd[entry] <= write_sfd[entry];
      end
    end

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (write_start[entry]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
      end else begin
        start <= desc_start_seq;
      end
    end

    clock_gate u_sfd_gate (
      .clk         (clk),
      .enable      (write_sfd[entry]),
      .test_enable (scan_en),
      .gated_clk   (sfd_clk)
    );

    always_ff @(posedge sfd_clk or negedge rst_n) begin
      if (!rst_n) begin
        payload <= '0;
        bytes   <= '0;
      end else begin
        payload <= desc_payload_seq;
        bytes   <= desc_bytes;
      end
    end

    assign entry_start[entry]   = start;
    assign entry_payload[entry] = payload;
    assign entry_bytes[entry]   = bytes;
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
      chips_left <= {frame_bytes, 5'd0} + 17'd23;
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
    tag_next.ref_i         = PILOT_I[chip_index[4:0]] ^ entry_sfd_period[head];
    tag_next.ref_q         = PILOT_Q[chip_index[4:0]] ^ entry_sfd_period[head];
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
