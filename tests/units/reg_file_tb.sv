module reg_file_tb;

  localparam real        PERIOD  = 7.5;
  localparam logic [7:0] AFE_CFG = 8'h0D;

  logic        clk     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        access  = 1'b0;
  logic        write   = 1'b0;
  logic [7:0]  addr    = '0;
  logic [15:0] wdata   = '0;
  logic [15:0] rdata;
  logic        irq;
  logic        cfg_iq_swap;

  // every read source is nonzero, so an alias of any register shows
  reg_file dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .access          (access),
    .write           (write),
    .addr            (addr),
    .wdata           (wdata),
    .rdata           (rdata),
    .irq             (irq),
    .cfg_rx_en       (),
    .cfg_trace       (),
    .cfg_frame_bytes (),
    .cfg_lag         (),
    .cfg_thresh      (),
    .cfg_confirm     (),
    .cfg_sfd_timeout (),
    .cfg_kp          (),
    .cfg_ki          (),
    .cfg_mu_train    (),
    .cfg_mu_data     (),
    .cfg_ref_amp     (),
    .cfg_soft_shift  (),
    .cfg_tap_sel     (),
    .cfg_cap_addr    (),
    .cfg_cap_read    (),
    .cfg_iq_swap     (cfg_iq_swap),
    .fifo_overflow   (1'b1),
    .ring_overflow   (1'b1),
    .evt_out_overrun (1'b1),
    .evt_frame_done  (1'b1),
    .evt_sfd_timeout (1'b1),
    .evt_afe_abort   (1'b1),
    .evt_trace_loss  (1'b1),
    .evt_lag_late    (1'b1),
    .eq_slot         (1'b1),
    .front_state     (3'h5),
    .back_state      (2'h2),
    .queue_count     (3'h1),
    .ring_fill       (10'h2AB),
    .tap_i           (16'h1234),
    .tap_q           (16'h5678),
    .cap_data        (32'h9ABC_DEF0)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int reads  = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("reg_file_tb: ERROR: %s", text);
  endtask

  // one access, driven and sampled on the falling edge
  task automatic access_register(input logic is_write, input logic [7:0] address,
                                 input logic [15:0] data, output logic [15:0] value);
    @(negedge clk);
    access = 1'b1;
    write  = is_write;
    addr   = address;
    wdata  = data;
    @(negedge clk);
    access = 1'b0;
    write  = 1'b0;
    value  = rdata;
  endtask

  function automatic bit listed(input logic [7:0] address);
    return address <= 8'h0D || (address >= 8'h10 && address <= 8'h14) ||
           (address >= 8'h18 && address <= 8'h1A) || (address >= 8'h1C && address <= 8'h1E);
  endfunction

  task automatic check_afe_cfg(input logic [15:0] want, input string step);
    logic [15:0] value;

    access_register(1'b0, AFE_CFG, '0, value);
    if (value !== want) error($sformatf("AFE_CFG read 0x%04h %s, expected 0x%04h", value, step, want));
    if (cfg_iq_swap !== want[0]) error($sformatf("cfg_iq_swap is %0d %s", cfg_iq_swap, step));
  endtask

  task automatic write_afe_cfg(input logic [15:0] data);
    logic [15:0] value;

    access_register(1'b1, AFE_CFG, data, value);
  endtask

  task automatic sweep_unlisted(input logic [15:0] afe_cfg);
    logic [15:0] value;

    for (int address = 0; address < 256; address++) begin
      if (!listed(8'(address))) begin
        access_register(1'b0, 8'(address), '0, value);
        reads++;
        if (value !== 16'h0000) begin
          error($sformatf("unlisted address 0x%02h read 0x%04h with AFE_CFG = %0d", address, value, afe_cfg));
        end
      end
    end
  endtask

  initial begin
    #20;
    @(negedge clk);
    rst_n = 1'b1;

    check_afe_cfg(16'h0000, "after reset");
    sweep_unlisted(16'h0000);

    // only bit 0 is stored
    write_afe_cfg(16'hFFFF);
    check_afe_cfg(16'h0001, "after writing 0xFFFF");
    write_afe_cfg(16'hFFFE);
    check_afe_cfg(16'h0000, "after writing 0xFFFE");
    write_afe_cfg(16'h0001);
    check_afe_cfg(16'h0001, "after writing 0x0001");
    sweep_unlisted(16'h0001);
    check_afe_cfg(16'h0001, "after the sweep");

    if (errors == 0) begin
      $display("reg_file_tb: PASS, AFE_CFG reset, write and read-back, %0d reads of unlisted addresses", reads);
    end else begin
      $display("reg_file_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("reg_file_tb: FAIL, watchdog");
    $finish;
  end

endmodule
