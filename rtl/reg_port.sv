module reg_port (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_reset_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_reset_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        reg_irq,

  output logic        core_access,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [15:0] core_wdata,
  input  logic [15:0] core_rdata,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_HELD,
    PORT_SENT,
    PORT_TAKEN,
    PORT_CHECK,
    PORT_CONFIRM
  } port_state_t;

  port_state_t port_state;
  logic        core_running;
  logic        request_accept;
  logic        ack_last;
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        answer_take;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [15:0] hold_wdata;

  // core reset seen in clk_reg
  sync_2ff u_core_running (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_reset_n),
    .q     (core_running)
  );

  // request capture
  // A host that drops reg_req one edge late still holds it in the cycle after
  // reg_ack, so that cycle is ignored too.
  assign request_accept = reg_req && !reg_ack && !ack_last && port_state == PORT_IDLE;

  gated_reg #(
    .WIDTH (25)
  ) u_hold (
    .clk     (clk_reg),
    .rst_n   (reg_rst_n),
    .scan_en (scan_en),
    .enable  (request_accept),
    .d       ({reg_we, reg_addr, reg_wdata}),
    .q       ({hold_write, hold_addr, hold_wdata})
  );

  // acknowledge return
  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign answer_take = port_state == PORT_SENT && ack_seen == request_toggle && core_running;

  gated_reg #(
    .WIDTH (16)
  ) u_answer (
    .clk     (clk_reg),
    .rst_n   (reg_rst_n),
    .scan_en (scan_en),
    .enable  (answer_take),
    .d       (core_rdata),
    .q       (reg_rdata)
  );

  // reg_ack waits three cycles after the answer is taken, so that a core reset
  // which cleared core_rdata during the sample reaches core_running first and
  // the request is sent again
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state     <= PORT_IDLE;
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
      reg_ack        <= 1'b0;
      ack_last       <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      ack_last <= reg_ack;
      reg_ack  <= 1'b0;

      if (!core_running) begin
        request_toggle <= 1'b0;
        if (port_state != PORT_IDLE || request_accept) begin
          port_state <= PORT_HELD;
        end
      end else begin
        case (port_state)
          PORT_IDLE: begin
            if (request_accept) begin
              request_toggle <= !request_toggle;
              port_state     <= PORT_SENT;
            end
          end
          PORT_HELD: begin
            request_toggle <= !request_toggle;
            port_state     <= PORT_SENT;
          end
          PORT_SENT: begin
            if (answer_take) begin
              port_state <= PORT_TAKEN;
            end
          end
          PORT_TAKEN: begin
            port_state <= PORT_CHECK;
          end
          PORT_CHECK: begin
            port_state <= PORT_CONFIRM;
          end
          PORT_CONFIRM: begin
            port_state <= PORT_IDLE;
            reg_ack    <= 1'b1;
          end
          default: begin
            port_state <= PORT_IDLE;
          end
        endcase
      end
    end
  end

  // interrupt level
  sync_2ff u_irq_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_irq),
    .q     (reg_irq)
  );

  // register-port reset seen in clk_core
  logic       reg_running;
  logic       request_sync;
  logic       request_seen;
  logic       access_start;
  logic [2:0] access_step;

  sync_2ff u_reg_running (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (reg_reset_n),
    .q     (reg_running)
  );

  // request arrival
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign access_start = reg_running && request_seen != ack_toggle && access_step == 3'b000 && !core_access;

  gated_reg #(
    .WIDTH (25)
  ) u_request (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (access_start),
    .d       ({hold_write, hold_addr, hold_wdata}),
    .q       ({core_write, core_addr, core_wdata})
  );

  // the access waits three cycles after the request is sampled, so that a
  // register-port reset which cleared the hold registers during the sample
  // reaches reg_running first and the access is dropped
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      access_step  <= 3'b000;
      core_access  <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_sync;

      if (!reg_running) begin
        access_step <= 3'b000;
        core_access <= 1'b0;
        ack_toggle  <= 1'b0;
      end else begin
        access_step <= {access_step[1:0], access_start};
        core_access <= access_step[2];
        if (core_access) begin
          ack_toggle <= !ack_toggle;
        end
      end
    end
  end

endmodule
