module eqrx #(
  parameter int TAPS = 8
) (
  input  logic        clk_core,
  input  logic        clk_afe,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_afe_n,
  input  logic        rst_reg_n,

  input  logic        afe_valid,
  input  logic [7:0]  afe_i,
  input  logic [7:0]  afe_q,

  output logic [7:0]  mac_data,
  output logic        mac_valid,
  output logic        mac_last,
  output logic        mac_error,
  input  logic        mac_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_core_in,
  output logic [7:0]  scan_core_out,
  input  logic        scan_reg_in,
  output logic        scan_reg_out,
  input  logic        scan_afe_in,
  output logic        scan_afe_out
);

  import eqrx_pkg::*;

  localparam int DC = TAPS / 4;
  localparam int PAD_CHIPS = DC + 2;
  localparam int LEAD_CHIPS = DC - 1;

  // resets
  logic core_rst_n;
  logic afe_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // release of the core reset, one stage per unit
  logic fifo_rst_n;
  logic capture_rst_n;
  logic detect_rst_n;
  logic front_rst_n;
  logic back_rst_n;
  logic equalizer_rst_n;
  logic carrier_rst_n;
  logic despreader_rst_n;
  logic viterbi_rst_n;
  logic survivor_rst_n;
  logic traceback_rst_n;
  logic mac_rst_n;
  logic port_rst_n;
  logic registers_rst_n;

  reset_stage u_fifo_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_rst_n)
  );

  reset_stage u_capture_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (capture_rst_n)
  );

  reset_stage u_detect_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (detect_rst_n)
  );

  reset_stage u_front_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (front_rst_n)
  );

  reset_stage u_back_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (back_rst_n)
  );

  reset_stage u_equalizer_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (equalizer_rst_n)
  );

  reset_stage u_carrier_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (carrier_rst_n)
  );

  reset_stage u_despreader_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (despreader_rst_n)
  );

  reset_stage u_viterbi_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (viterbi_rst_n)
  );

  reset_stage u_survivor_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (survivor_rst_n)
  );

  reset_stage u_traceback_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (traceback_rst_n)
  );

  reset_stage u_mac_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mac_rst_n)
  );

  reset_stage u_port_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  reset_stage u_registers_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (registers_rst_n)
  );

  reset_sync u_afe_reset (
    .clk       (clk_afe),
    .rst_in_n  (rst_afe_n),
    .test_mode (test_mode),
    .rst_out_n (afe_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // configuration
  logic        cfg_rx_en;
  logic        cfg_trace;
  logic [11:0] cfg_frame_bytes;
  logic [8:0]  cfg_lag;
  logic [3:0]  cfg_thresh;
  logic [2:0]  cfg_confirm;
  logic [4:0]  cfg_sfd_timeout;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [3:0]  cfg_mu_train;
  logic [3:0]  cfg_mu_data;
  logic [10:0] cfg_ref_amp;
  logic [3:0]  cfg_soft_shift;
  logic [3:0]  cfg_tap_sel;
  logic [8:0]  cfg_cap_addr;
  logic        cfg_cap_read;
  logic        cfg_iq_swap;

  // frame copies of the configuration
  logic        frame_trace;
  logic [3:0]  frame_kp;
  logic [3:0]  frame_ki;
  logic [3:0]  frame_mu_train;
  logic [3:0]  frame_mu_data;
  logic [10:0] frame_ref_amp;
  logic [3:0]  frame_soft_shift;

  // live chips
  logic        chip_valid;
  logic [31:0] chip_data;
  logic [15:0] chip_seq;
  logic        afe_clear;
  logic        fifo_overflow;

  afe_fifo u_afe_fifo (
    .clk_afe       (clk_afe),
    .afe_rst_n     (afe_rst_n),
    .core_reset_n  (rst_core_n),
    .clk_core      (clk_core),
    .core_rst_n    (fifo_rst_n),
    .afe_reset_n   (rst_afe_n),
    .scan_en       (scan_en),
    .afe_valid     (afe_valid),
    .afe_i         (afe_i),
    .afe_q         (afe_q),
    .iq_swap       (cfg_iq_swap),
    .chip_valid    (chip_valid),
    .chip_data     (chip_data),
    .afe_clear     (afe_clear),
    .fifo_overflow (fifo_overflow)
  );

  // capture ring
  logic        eq_chip_valid;
  logic [31:0] eq_chip_data;
  logic [15:0] eq_chip_seq;
  logic        eq_chip_pad;
  logic        eq_chip_take;
  logic        end_valid;
  logic [15:0] end_seq;
  logic        back_idle;
  logic        next_valid;
  logic [15:0] next_start;
  logic        ring_overflow;
  logic [9:0]  ring_fill;
  logic [31:0] cap_data;

  capture #(
    .PAD_CHIPS  (PAD_CHIPS),
    .LEAD_CHIPS (LEAD_CHIPS)
  ) u_capture (
    .clk           (clk_core),
    .rst_n         (capture_rst_n),
    .scan_en       (scan_en),
    .chip_valid    (chip_valid),
    .chip_data     (chip_data),
    .chip_seq      (chip_seq),
    .eq_chip_valid (eq_chip_valid),
    .eq_chip_data  (eq_chip_data),
    .eq_chip_seq   (eq_chip_seq),
    .eq_chip_pad   (eq_chip_pad),
    .eq_chip_take  (eq_chip_take),
    .lag           (cfg_lag),
    .end_valid     (end_valid),
    .end_seq       (end_seq),
    .back_idle     (back_idle),
    .next_valid    (next_valid),
    .next_start    (next_start),
    .ring_overflow (ring_overflow),
    .fill          (ring_fill),
    .cap_read      (cfg_cap_read),
    .cap_addr      (cfg_cap_addr),
    .cap_data      (cap_data)
  );

  // preamble detector
  logic        det_valid;
  logic        det_hit;
  logic [29:0] det_metric;
  logic [14:0] det_ci;
  logic [14:0] det_cq;
  logic [15:0] det_seq;

  preamble_detect u_preamble_detect (
    .clk        (clk_core),
    .rst_n      (detect_rst_n),
    .scan_en    (scan_en),
    .chip_valid (chip_valid),
    .chip_data  (chip_data),
    .chip_seq   (chip_seq),
    .thresh     (cfg_thresh),
    .det_valid  (det_valid),
    .det_hit    (det_hit),
    .det_metric (det_metric),
    .det_ci     (det_ci),
    .det_cq     (det_cq),
    .det_seq    (det_seq)
  );

  // sequencers
  logic        desc_start;
  logic [15:0] desc_start_seq;
  logic        desc_sfd;
  logic [15:0] desc_payload_seq;
  logic [11:0] desc_bytes;
  logic        desc_cancel;
  logic        desc_abort;
  logic        evt_sfd_timeout;
  logic        evt_afe_abort;
  logic [2:0]  front_state;

  rx_front u_rx_front (
    .clk              (clk_core),
    .rst_n            (front_rst_n),
    .scan_en          (scan_en),
    .afe_clear        (afe_clear),
    .ring_abort       (ring_overflow),
    .det_valid        (det_valid),
    .det_hit          (det_hit),
    .det_metric       (det_metric),
    .det_ci           (det_ci),
    .det_cq           (det_cq),
    .det_seq          (det_seq),
    .rx_en            (cfg_rx_en),
    .confirm          (cfg_confirm),
    .sfd_timeout      (cfg_sfd_timeout),
    .frame_bytes      (cfg_frame_bytes),
    .desc_start       (desc_start),
    .desc_start_seq   (desc_start_seq),
    .desc_sfd         (desc_sfd),
    .desc_payload_seq (desc_payload_seq),
    .desc_bytes       (desc_bytes),
    .desc_cancel      (desc_cancel),
    .desc_abort       (desc_abort),
    .end_valid        (end_valid),
    .end_seq          (end_seq),
    .evt_sfd_timeout  (evt_sfd_timeout),
    .evt_afe_abort    (evt_afe_abort),
    .state            (front_state)
  );

  logic        ref_valid;
  logic [15:0] ref_seq;
  logic        ref_pad;
  chip_tag_t   ref_tag;
  logic        frame_abort;
  logic        frame_abort_id;
  logic        evt_lag_late;
  logic [1:0]  back_state;
  logic [2:0]  queue_count;

  rx_back u_rx_back (
    .clk              (clk_core),
    .rst_n            (back_rst_n),
    .scan_en          (scan_en),
    .ring_abort       (ring_overflow),
    .desc_start       (desc_start),
    .desc_start_seq   (desc_start_seq),
    .desc_sfd         (desc_sfd),
    .desc_payload_seq (desc_payload_seq),
    .desc_bytes       (desc_bytes),
    .desc_cancel      (desc_cancel),
    .desc_abort       (desc_abort),
    .ref_valid        (ref_valid),
    .ref_seq          (ref_seq),
    .ref_pad          (ref_pad),
    .ref_tag          (ref_tag),
    .cfg_trace        (cfg_trace),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_mu_train     (cfg_mu_train),
    .cfg_mu_data      (cfg_mu_data),
    .cfg_ref_amp      (cfg_ref_amp),
    .cfg_soft_shift   (cfg_soft_shift),
    .frame_trace      (frame_trace),
    .frame_kp         (frame_kp),
    .frame_ki         (frame_ki),
    .frame_mu_train   (frame_mu_train),
    .frame_mu_data    (frame_mu_data),
    .frame_ref_amp    (frame_ref_amp),
    .frame_soft_shift (frame_soft_shift),
    .idle             (back_idle),
    .next_valid       (next_valid),
    .next_start       (next_start),
    .frame_abort      (frame_abort),
    .frame_abort_id   (frame_abort_id),
    .evt_lag_late     (evt_lag_late),
    .state            (back_state),
    .queue_count      (queue_count)
  );

  // equalizer and carrier loop
  logic        slot_run;
  logic [1:0]  slot_phase;
  logic        y_valid;
  logic [11:0] y_i;
  logic [11:0] y_q;
  chip_tag_t   y_tag;
  logic        e_valid;
  logic [13:0] e_i;
  logic [13:0] e_q;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        eq_slot;

  equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk           (clk_core),
    .rst_n         (equalizer_rst_n),
    .scan_en       (scan_en),
    .eq_chip_valid (eq_chip_valid),
    .eq_chip_data  (eq_chip_data),
    .eq_chip_seq   (eq_chip_seq),
    .eq_chip_pad   (eq_chip_pad),
    .eq_chip_take  (eq_chip_take),
    .ref_valid     (ref_valid),
    .ref_seq       (ref_seq),
    .ref_pad       (ref_pad),
    .ref_tag       (ref_tag),
    .mu_train      (frame_mu_train),
    .mu_data       (frame_mu_data),
    .slot_run      (slot_run),
    .slot_phase    (slot_phase),
    .y_valid       (y_valid),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_tag         (y_tag),
    .e_valid       (e_valid),
    .e_i           (e_i),
    .e_q           (e_q),
    .tap_sel       (cfg_tap_sel),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .eq_slot       (eq_slot)
  );

  logic        z_valid;
  logic [11:0] z_i;
  logic [11:0] z_q;
  chip_tag_t   z_tag;

  carrier_loop u_carrier_loop (
    .clk        (clk_core),
    .rst_n      (carrier_rst_n),
    .scan_en    (scan_en),
    .slot_run   (slot_run),
    .slot_phase (slot_phase),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_tag      (y_tag),
    .kp         (frame_kp),
    .ki         (frame_ki),
    .ref_amp    (frame_ref_amp),
    .e_valid    (e_valid),
    .e_i        (e_i),
    .e_q        (e_q),
    .z_valid    (z_valid),
    .z_i        (z_i),
    .z_q        (z_q),
    .z_tag      (z_tag)
  );

  // decoder chain
  logic        evt_out_overrun;
  logic        evt_frame_done;
  logic        evt_trace_loss;

  logic        sym_valid;
  logic        sym_abort;
  logic        sym_first;
  logic        sym_last;
  logic [3:0]  sym_i;
  logic [3:0]  sym_q;
  logic        despreader_busy;

  despreader u_despreader (
    .clk              (clk_core),
    .rst_n            (despreader_rst_n),
    .scan_en          (scan_en),
    .z_valid          (z_valid),
    .z_i              (z_i),
    .z_q              (z_q),
    .z_tag            (z_tag),
    .frame_soft_shift (frame_soft_shift),
    .frame_trace      (frame_trace),
    .frame_abort      (frame_abort),
    .frame_abort_id   (frame_abort_id),
    .sym_valid        (sym_valid),
    .sym_abort        (sym_abort),
    .sym_first        (sym_first),
    .sym_last         (sym_last),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .busy             (despreader_busy)
  );

  logic        dec_valid;
  logic [1:0]  dec_bank;
  logic [7:0]  dec_addr;
  logic [63:0] dec_word;
  logic        dec_next;
  logic [1:0]  dec_next_bank;
  logic        job_push;
  logic        job_final;
  logic        job_term;
  logic [10:0] job_pos;
  logic [5:0]  job_state;
  logic [7:0]  job_top;
  logic        job_prev;
  logic [4:0]  job_free;
  logic [10:0] free_pos;
  logic        viterbi_busy;

  viterbi u_viterbi (
    .clk             (clk_core),
    .rst_n           (viterbi_rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_abort       (sym_abort),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .dec_valid       (dec_valid),
    .dec_bank        (dec_bank),
    .dec_addr        (dec_addr),
    .dec_word        (dec_word),
    .dec_next        (dec_next),
    .dec_next_bank   (dec_next_bank),
    .job_push        (job_push),
    .job_final       (job_final),
    .job_term        (job_term),
    .job_pos         (job_pos),
    .job_state       (job_state),
    .job_top         (job_top),
    .job_prev        (job_prev),
    .job_free        (job_free),
    .free_pos        (free_pos),
    .evt_out_overrun (evt_out_overrun),
    .busy            (viterbi_busy)
  );

  logic        survivor_rd_valid;
  logic [1:0]  survivor_rd_bank;
  logic [7:0]  survivor_rd_addr;
  logic [63:0] survivor_rd_data;

  survivor_mem u_survivor (
    .clk      (clk_core),
    .rst_n    (survivor_rst_n),
    .scan_en  (scan_en),
    .wr_valid (dec_valid),
    .wr_bank  (dec_bank),
    .wr_addr  (dec_addr),
    .wr_data  (dec_word),
    .rd_valid (survivor_rd_valid),
    .rd_bank  (survivor_rd_bank),
    .rd_addr  (survivor_rd_addr),
    .rd_data  (survivor_rd_data)
  );

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_error;
  logic        byte_ready;
  logic        traceback_busy;

  traceback u_traceback (
    .clk           (clk_core),
    .rst_n         (traceback_rst_n),
    .scan_en       (scan_en),
    .job_push      (job_push),
    .job_final     (job_final),
    .job_term      (job_term),
    .job_pos       (job_pos),
    .job_state     (job_state),
    .job_top       (job_top),
    .job_prev      (job_prev),
    .job_free      (job_free),
    .free_pos      (free_pos),
    .dec_next      (dec_next),
    .dec_next_bank (dec_next_bank),
    .rd_valid      (survivor_rd_valid),
    .rd_bank       (survivor_rd_bank),
    .rd_addr       (survivor_rd_addr),
    .rd_data       (survivor_rd_data),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_last     (byte_last),
    .byte_error    (byte_error),
    .byte_ready    (byte_ready),
    .busy          (traceback_busy)
  );

  mac_out u_mac_out (
    .clk             (clk_core),
    .rst_n           (mac_rst_n),
    .scan_en         (scan_en),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_last       (byte_last),
    .byte_error      (byte_error),
    .byte_ready      (byte_ready),
    .despreader_busy (despreader_busy),
    .viterbi_busy    (viterbi_busy),
    .traceback_busy  (traceback_busy),
    .y_valid         (y_valid),
    .y_i             (y_i),
    .y_q             (y_q),
    .y_tag           (y_tag),
    .frame_trace     (frame_trace),
    .mac_data        (mac_data),
    .mac_valid       (mac_valid),
    .mac_last        (mac_last),
    .mac_error       (mac_error),
    .mac_ready       (mac_ready),
    .evt_frame_done  (evt_frame_done),
    .evt_trace_loss  (evt_trace_loss)
  );

  // register port and file
  logic        core_access;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [15:0] core_wdata;
  logic [15:0] core_rdata;
  logic        core_irq;

  reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .core_reset_n (rst_core_n),
    .clk_core     (clk_core),
    .core_rst_n   (port_rst_n),
    .reg_reset_n  (rst_reg_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .core_access  (core_access),
    .core_write   (core_write),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_rdata   (core_rdata),
    .core_irq     (core_irq)
  );

  reg_file u_reg_file (
    .clk             (clk_core),
    .rst_n           (registers_rst_n),
    .scan_en         (scan_en),
    .access          (core_access),
    .write           (core_write),
    .addr            (core_addr),
    .wdata           (core_wdata),
    .rdata           (core_rdata),
    .irq             (core_irq),
    .cfg_rx_en       (cfg_rx_en),
    .cfg_trace       (cfg_trace),
    .cfg_frame_bytes (cfg_frame_bytes),
    .cfg_lag         (cfg_lag),
    .cfg_thresh      (cfg_thresh),
    .cfg_confirm     (cfg_confirm),
    .cfg_sfd_timeout (cfg_sfd_timeout),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_mu_train    (cfg_mu_train),
    .cfg_mu_data     (cfg_mu_data),
    .cfg_ref_amp     (cfg_ref_amp),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_tap_sel     (cfg_tap_sel),
    .cfg_cap_addr    (cfg_cap_addr),
    .cfg_cap_read    (cfg_cap_read),
    .cfg_iq_swap     (cfg_iq_swap),
    .fifo_overflow   (fifo_overflow),
    .ring_overflow   (ring_overflow),
    .evt_out_overrun (evt_out_overrun),
    .evt_frame_done  (evt_frame_done),
    .evt_sfd_timeout (evt_sfd_timeout),
    .evt_afe_abort   (evt_afe_abort),
    .evt_trace_loss  (evt_trace_loss),
    .evt_lag_late    (evt_lag_late),
    .eq_slot         (eq_slot),
    .front_state     (front_state),
    .back_state      (back_state),
    .queue_count     (queue_count),
    .ring_fill       (ring_fill),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .cap_data        (cap_data)
  );

  // scan outputs are connected by scan insertion
  assign scan_core_out = '0;
  assign scan_reg_out  = 1'b0;
  assign scan_afe_out  = 1'b0;

endmodule
