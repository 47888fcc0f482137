module reg_file
  import eqrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  output logic        irq,

  output logic        cfg_rx_en,
  output logic        cfg_trace,
  output logic [11:0] cfg_frame_bytes,
  output logic [8:0]  cfg_lag,
  output logic [3:0]  cfg_thresh,
  output logic [2:0]  cfg_confirm,
  output logic [4:0]  cfg_sfd_timeout,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [3:0]  cfg_mu_train,
  output logic [3:0]  cfg_mu_data,
  output logic [10:0] cfg_ref_amp,
  output logic [3:0]  cfg_soft_shift,
  output logic [3:0]  cfg_tap_sel,
  output logic [8:0]  cfg_cap_addr,
  output logic        cfg_cap_read,
  output logic        cfg_iq_swap,

  input  logic        fifo_overflow,
  input  logic        ring_overflow,
  input  logic        evt_out_overrun,
  input  logic        evt_frame_done,
  input  logic        evt_sfd_timeout,
  input  logic        evt_afe_abort,
  input  logic        evt_trace_loss,
  input  logic        evt_lag_late,

  input  logic        eq_slot,
  input  logic [2:0]  front_state,
  input  logic [1:0]  back_state,
  input  logic [2:0]  queue_count,
  input  logic [9:0]  ring_fill,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic [31:0] cap_data
);

  // write strobes
  logic write_access;
  logic write_ctrl;
  logic write_status;
  logic write_irq_en;
  logic write_frame_bytes;
  logic write_lag;
  logic write_detect;
  logic write_loop;
  logic write_ref_amp;
  logic write_soft_shift;
  logic write_snap;
  logic write_tap_sel;
  logic write_cap_addr;
  logic write_afe_cfg;

  assign write_access      = access && write;
  assign write_ctrl        = write_access && addr == ADDR_CTRL;
  assign write_status      = write_access && addr == ADDR_STATUS;
  assign write_irq_en      = write_access && addr == ADDR_IRQ_EN;
  assign write_frame_bytes = write_access && addr == ADDR_FRAME_BYTES;
  assign write_lag         = write_access && addr == ADDR_LAG;
  assign write_detect      = write_access && addr == ADDR_DETECT;

  // a count of zero is stored as one
  logic [11:0] frame_bytes_value;
  logic [2:0]  confirm_value;
  logic [4:0]  sfd_timeout_value;

  assign frame_bytes_value = (wdata[11:0] == '0) ? 12'd1 : wdata[11:0];
  assign confirm_value     = (wdata[6:4] == '0) ? 3'd1 : wdata[6:4];
  assign sfd_timeout_value = (wdata[12:8] == '0) ? 5'd1 : wdata[12:8];
  assign write_loop        = write_access && addr == ADDR_LOOP;
  assign write_ref_amp     = write_access && addr == ADDR_REF_AMP;
  assign write_soft_shift  = write_access && addr == ADDR_SOFT_SHIFT;
  assign write_snap        = write_access && addr == ADDR_SNAP;
  assign write_tap_sel     = write_access && addr == ADDR_TAP_SEL;
  assign write_cap_addr    = write_access && addr == ADDR_CAP_ADDR;
  assign write_afe_cfg     = write_access && addr == ADDR_AFE_CFG;

  // configuration
  logic [7:0] irq_en;

  gated_reg #(
    .WIDTH (2)
  ) u_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_ctrl),
    .d       (wdata[1:0]),
    .q       ({cfg_trace, cfg_rx_en})
  );

  gated_reg #(
    .WIDTH (8)
  ) u_irq_en (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_irq_en),
    .d       (wdata[7:0]),
    .q       (irq_en)
  );

  gated_reg #(
    .WIDTH (12),
    .RESET (RESET_FRAME_BYTES)
  ) u_frame_bytes (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_frame_bytes),
    .d       (frame_bytes_value),
    .q       (cfg_frame_bytes)
  );

  gated_reg #(
    .WIDTH (9),
    .RESET (RESET_LAG)
  ) u_lag (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_lag),
    .d       (wdata[8:0]),
    .q       (cfg_lag)
  );

  gated_reg #(
    .WIDTH (12),
    .RESET ({RESET_SFD_TIMEOUT, RESET_CONFIRM, RESET_THRESH})
  ) u_detect (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_detect),
    .d       ({sfd_timeout_value, confirm_value, wdata[3:0]}),
    .q       ({cfg_sfd_timeout, cfg_confirm, cfg_thresh})
  );

  gated_reg #(
    .WIDTH (16),
    .RESET ({RESET_MU_DATA, RESET_MU_TRAIN, RESET_KI, RESET_KP})
  ) u_loop (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_loop),
    .d       (wdata),
    .q       ({cfg_mu_data, cfg_mu_train, cfg_ki, cfg_kp})
  );

  gated_reg #(
    .WIDTH (11),
    .RESET (RESET_REF_AMP)
  ) u_ref_amp (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_ref_amp),
    .d       (wdata[10:0]),
    .q       (cfg_ref_amp)
  );

  gated_reg #(
    .WIDTH (4),
    .RESET (RESET_SOFT_SHIFT)
  ) u_soft_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_soft_shift),
    .d       (wdata[3:0]),
    .q       (cfg_soft_shift)
  );

  gated_reg #(
    .WIDTH (4)
  ) u_tap_sel (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_tap_sel),
    .d       (wdata[3:0]),
    .q       (cfg_tap_sel)
  );

  gated_reg #(
    .WIDTH (9)
  ) u_cap_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_cap_addr),
    .d       (wdata[8:0]),
    .q       (cfg_cap_addr)
  );

  // afe configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_iq_swap <= 1'b0;
    end else if (write_afe_cfg) begin
      cfg_iq_swap <= wdata[0];
    end
  end

  // sticky status and interrupt
  logic [7:0] status;
  logic [7:0] status_event;
  logic [7:0] status_clear;

  assign status_event[STATUS_FIFO_OVF]    = fifo_overflow;
  assign status_event[STATUS_RING_OVF]    = ring_overflow;
  assign status_event[STATUS_OUT_OVR]     = evt_out_overrun;
  assign status_event[STATUS_FRAME_DONE]  = evt_frame_done;
  assign status_event[STATUS_SFD_TIMEOUT] = evt_sfd_timeout;
  assign status_event[STATUS_AFE_ABORT]   = evt_afe_abort;
  assign status_event[STATUS_TRACE_LOSS]  = evt_trace_loss;
  assign status_event[STATUS_LAG_LATE]    = evt_lag_late;

  assign status_clear = write_status ? wdata[7:0] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status       <= 8'h00;
      irq          <= 1'b0;
      cfg_cap_read <= 1'b0;
    end else begin
      status       <= (status & ~status_clear) | status_event;
      irq          <= |(status & irq_en);
      cfg_cap_read <= write_cap_addr;
    end
  end

  // counters
  logic [15:0] frames;
  logic [31:0] chips;
  logic [31:0] cycles;
  logic [31:0] chips_copy;
  logic [31:0] cycles_copy;

  gated_reg #(
    .WIDTH (16)
  ) u_frames (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (evt_frame_done),
    .d       (frames + 16'd1),
    .q       (frames)
  );

  gated_reg #(
    .WIDTH (32)
  ) u_chips (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (eq_slot),
    .d       (chips + 32'd1),
    .q       (chips)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  gated_reg #(
    .WIDTH (64)
  ) u_snap (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_snap),
    .d       ({chips, cycles}),
    .q       ({chips_copy, cycles_copy})
  );

  // read
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    case (addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value[1:0] = {cfg_trace, cfg_rx_en};
      ADDR_STATUS:      read_value[7:0] = status;
      ADDR_IRQ_EN:      read_value[7:0] = irq_en;
      ADDR_FRAME_BYTES: read_value[11:0] = cfg_frame_bytes;
      ADDR_LAG:         read_value[8:0] = cfg_lag;
      ADDR_DETECT:      read_value = {3'b000, cfg_sfd_timeout, 1'b0, cfg_confirm, cfg_thresh};
      ADDR_LOOP:        read_value = {cfg_mu_data, cfg_mu_train, cfg_ki, cfg_kp};
      ADDR_REF_AMP:     read_value[10:0] = cfg_ref_amp;
      ADDR_SOFT_SHIFT:  read_value[3:0] = cfg_soft_shift;
      ADDR_STATE:       read_value = {5'b00000, queue_count, 2'b00, back_state, 1'b0, front_state};
      ADDR_FILL:        read_value[9:0] = ring_fill;
      ADDR_FRAMES:      read_value = frames;
      ADDR_AFE_CFG:     read_value[0] = cfg_iq_swap;
      ADDR_CHIPS_LO:    read_value = chips_copy[15:0];
      ADDR_CHIPS_HI:    read_value = chips_copy[31:16];
      ADDR_CYCLES_LO:   read_value = cycles_copy[15:0];
      ADDR_CYCLES_HI:   read_value = cycles_copy[31:16];
      ADDR_TAP_SEL:     read_value[3:0] = cfg_tap_sel;
      ADDR_TAP_I:       read_value = tap_i;
      ADDR_TAP_Q:       read_value = tap_q;
      ADDR_CAP_ADDR:    read_value[8:0] = cfg_cap_addr;
      ADDR_CAP_LO:      read_value = cap_data[15:0];
      ADDR_CAP_HI:      read_value = cap_data[31:16];
      default:          read_value = 16'h0000;
    endcase
  end

  // rdata holds until the next access, which the register port relies on
  gated_reg #(
    .WIDTH (16)
  ) u_rdata (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (access),
    .d       (write ? 16'h0000 : read_value),
    .q       (rdata)
  );

endmodule
