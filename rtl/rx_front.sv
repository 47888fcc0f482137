module rx_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        afe_clear,
  input  logic        ring_abort,

  input  logic        det_valid,
  input  logic        det_hit,
  input  logic [29:0] det_metric,
  input  logic [14:0] det_ci,
  input  logic [14:0] det_cq,
  input  logic [15:0] det_seq,

  input  logic        rx_en,
  input  logic [2:0]  confirm,
  input  logic [4:0]  sfd_timeout,
  input  logic [11:0] frame_bytes,

  output logic        desc_start,
  output logic [15:0] desc_start_seq,
  output logic        desc_sfd,
  output logic [15:0] desc_payload_seq,
  output logic [11:0] desc_bytes,
  output logic        desc_cancel,
  output logic        desc_abort,
  output logic        end_valid,
  output logic [15:0] end_seq,
  output logic        evt_sfd_timeout,
  output logic        evt_afe_abort,
  output logic [2:0]  state
);

  localparam logic [2:0] SEARCH  = 3'd0;
  localparam logic [2:0] PEAK    = 3'd1;
  localparam logic [2:0] CONFIRM = 3'd2;
  localparam logic [2:0] SFD     = 3'd3;
  localparam logic [2:0] COUNT   = 3'd4;

  logic [15:0] peak_seq;
  logic [29:0] peak_metric;
  logic        peak_second;
  logic [4:0]  periods;
  logic [16:0] chips_left;
  logic [15:0] boundary_seq;
  logic [11:0] sfd_bytes;
  logic        sfd_hit;

  logic        rx_en_q;
  logic [2:0]  confirm_q;
  logic [4:0]  sfd_timeout_q;
  logic [11:0] frame_bytes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en_q       <= 1'b0;
      confirm_q     <= '0;
      sfd_timeout_q <= '0;
      frame_bytes_q <= '0;
    end else begin
      rx_en_q       <= rx_en;
      confirm_q     <= confirm;
      sfd_timeout_q <= sfd_timeout;
      frame_bytes_q <= frame_bytes;
    end
  end

  logic boundary;

  assign boundary = det_valid & (det_seq[4:0] == peak_seq[4:0]);

  // SFD test against the previous boundary, sign of D = C_I C_I,ref + C_Q C_Q,ref.
  // Boundaries are 32 chips apart, so D is formed by 15 shift-add steps over the bits of
  // the old reference, and the chips that pass meanwhile are counted as payload.
  logic signed [14:0] ref_ci;
  logic signed [14:0] ref_cq;
  logic        [14:0] old_ci;
  logic        [14:0] old_cq;
  logic signed [16:0] dot;
  logic        [3:0]  step;
  logic               testing;
  logic               tested;
  logic               sfd_found;
  logic               sfd_start;

  assign sfd_start = (state == SFD) & boundary & ~ring_abort & ~afe_clear;
  assign sfd_found = tested & sfd_hit & dot[16];

  // next state
  logic [2:0] state_next;
  logic [4:0] periods_next;
  logic       peak_load;
  logic       reference_load;
  logic       count_load;
  logic       count_step;
  logic       frame_end;
  logic       start_pulse;
  logic       cancel_pulse;
  logic       abort_pulse;
  logic       timeout_pulse;

  always_comb begin
    state_next     = state;
    periods_next   = periods;
    peak_load      = 1'b0;
    reference_load = 1'b0;
    count_load     = 1'b0;
    count_step     = 1'b0;
    frame_end      = 1'b0;
    start_pulse    = 1'b0;
    cancel_pulse   = 1'b0;
    abort_pulse    = 1'b0;
    timeout_pulse  = 1'b0;

    if (ring_abort) begin
      state_next = SEARCH;
    end else if (afe_clear) begin
      state_next   = SEARCH;
      cancel_pulse = state == SFD;
      abort_pulse  = state == COUNT;
    end else begin
      case (state)
        SEARCH: begin
          if (det_valid & det_hit & rx_en_q) begin
            state_next = PEAK;
            peak_load  = 1'b1;
          end
        end

        PEAK: begin
          peak_load = det_valid & det_hit & (det_metric > peak_metric);
          if (det_valid & peak_second) begin
            state_next   = CONFIRM;
            periods_next = 5'd1;
          end
        end

        CONFIRM: begin
          if (boundary) begin
            if (!det_hit) begin
              state_next = SEARCH;
            end else if (periods == {2'd0, confirm_q}) begin
              state_next     = SFD;
              periods_next   = '0;
              reference_load = 1'b1;
              start_pulse    = 1'b1;
            end else begin
              periods_next = periods + 5'd1;
            end
          end
        end

        SFD: begin
          count_step = det_valid;
          if (boundary) begin
            reference_load = 1'b1;
            count_load     = 1'b1;
            periods_next   = periods + 5'd1;
          end
          if (sfd_found) begin
            state_next = COUNT;
          end else if (tested & (periods == sfd_timeout_q)) begin
            state_next    = SEARCH;
            cancel_pulse  = 1'b1;
            timeout_pulse = 1'b1;
          end
        end

        COUNT: begin
          count_step = det_valid;
          if (det_valid & (chips_left == 17'd1)) begin
            state_next = SEARCH;
            frame_end  = 1'b1;
          end
        end

        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= SEARCH;
      periods         <= '0;
      peak_second     <= 1'b0;
      testing         <= 1'b0;
      tested          <= 1'b0;
      step            <= '0;
      sfd_hit         <= 1'b0;
      desc_start      <= 1'b0;
      desc_sfd        <= 1'b0;
      desc_cancel     <= 1'b0;
      desc_abort      <= 1'b0;
      end_valid       <= 1'b0;
      evt_sfd_timeout <= 1'b0;
      evt_afe_abort   <= 1'b0;
    end else begin
      state           <= state_next;
      periods         <= periods_next;
      desc_start      <= start_pulse;
      desc_sfd        <= sfd_found & ~ring_abort & ~afe_clear;
      desc_cancel     <= cancel_pulse;
      desc_abort      <= abort_pulse;
      end_valid       <= frame_end;
      evt_sfd_timeout <= timeout_pulse;
      evt_afe_abort   <= abort_pulse;
      if (state == SEARCH) begin
        peak_second <= 1'b0;
      end else if ((state == PEAK) & det_valid) begin
        peak_second <= 1'b1;
      end
      if (boundary) begin
        sfd_hit <= det_hit;
      end
      tested <= testing & (step == 4'd14) & ~ring_abort & ~afe_clear;
      if (sfd_start) begin
        testing <= 1'b1;
        step    <= '0;
      end else if (ring_abort | afe_clear | (step == 4'd14)) begin
        testing <= 1'b0;
      end else if (testing) begin
        step <= step + 4'd1;
      end
    end
  end

  // peak
  logic peak_clk;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_seq    <= '0;
      peak_metric <= '0;
    end else begin
      peak_seq    <= det_seq;
      peak_metric <= det_metric;
    end
  end

  // reference, kept at each boundary of CONFIRM and SFD
  logic reference_clk;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_load),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ci       <= '0;
      ref_cq       <= '0;
      boundary_seq <= '0;
      sfd_bytes    <= '0;
    end else begin
      ref_ci       <= det_ci;
      ref_cq       <= det_cq;
      boundary_seq <= det_seq;
      sfd_bytes    <= frame_bytes_q;
    end
  end

  // shift-add over the old reference, the sign bit weighing -2^14
  logic signed [17:0] dot_sum;
  logic               test_clk;

  always_comb begin
    dot_sum = 18'(dot);
    if (old_ci[0]) begin
      dot_sum = (step == 4'd14) ? dot_sum - 18'(ref_ci) : dot_sum + 18'(ref_ci);
    end
    if (old_cq[0]) begin
      dot_sum = (step == 4'd14) ? dot_sum - 18'(ref_cq) : dot_sum + 18'(ref_cq);
    end
  end

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (sfd_start | testing),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_ci <= '0;
      old_cq <= '0;
      dot    <= '0;
    end else if (sfd_start) begin
      old_ci <= ref_ci;
      old_cq <= ref_cq;
      dot    <= '0;
    end else begin
      old_ci <= old_ci >> 1;
      old_cq <= old_cq >> 1;
      dot    <= 17'(dot_sum >>> 1);
    end
  end

  // payload countdown, 4T = 32 FRAME_BYTES + 24 chips
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | count_step),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_left <= '0;
    end else if (count_load) begin
      chips_left <= {frame_bytes_q, 5'd0} + 17'd24;
    end else begin
      chips_left <= chips_left - 17'd1;
    end
  end

  logic end_clk;

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seq <= '0;
    end else begin
      end_seq <= det_seq + 16'd1;
    end
  end

  assign desc_start_seq   = peak_seq + 16'd1;
  assign desc_payload_seq = boundary_seq + 16'd1;
  assign desc_bytes       = sfd_bytes;

endmodule
