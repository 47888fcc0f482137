`timescale 1ns/1ps

module scan_shift_tb;

  parameter real PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_afe = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_afe_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        afe_valid = 1'b0;
  logic [7:0]  afe_i = '0;
  logic [7:0]  afe_q = '0;
  logic [7:0]  mac_data;
  logic        mac_valid;
  logic        mac_last;
  logic        mac_error;
  logic        mac_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_core_in = '0;
  logic [7:0]  scan_core_out;
  logic        scan_reg_in = 1'b0;
  logic        scan_reg_out;
  logic        scan_afe_in = 1'b0;
  logic        scan_afe_out;

  eqrx dut (
    .clk_core      (clk_core),
    .clk_afe       (clk_afe),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_afe_n     (rst_afe_n),
    .rst_reg_n     (rst_reg_n),
    .afe_valid     (afe_valid),
    .afe_i         (afe_i),
    .afe_q         (afe_q),
    .mac_data      (mac_data),
    .mac_valid     (mac_valid),
    .mac_last      (mac_last),
    .mac_error     (mac_error),
    .mac_ready     (mac_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_core_in  (scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_reg_in   (scan_reg_in),
    .scan_reg_out  (scan_reg_out),
    .scan_afe_in   (scan_afe_in),
    .scan_afe_out  (scan_afe_out)
  );

  // Only the clock of the domain under test runs, so a register of another
  // domain on the chain stops the shift.
  string clock;
  int cycles;
  int seed;
  logic [9:0] pattern;

  initial begin
    if (!$value$plusargs("clock=%s", clock) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +clock and +cycles are required");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("shift clock %s cycles %0d", clock, cycles);

    // inputs change early in the low phase, outputs are read before the rise
    for (int k = 0; k < cycles; k++) begin
      #(PERIOD / 8);
      pattern = 10'($random(seed));
      {scan_core_in, scan_afe_in, scan_reg_in} = pattern;
      #(PERIOD / 4);
      $display("shift %0d in=%b out=%b", k, {scan_core_in, scan_afe_in, scan_reg_in},
               {scan_core_out, scan_afe_out, scan_reg_out});
      #(PERIOD / 8);
      if (clock == "clk_core") clk_core = 1'b1;
      if (clock == "clk_afe") clk_afe = 1'b1;
      if (clock == "clk_reg") clk_reg = 1'b1;
      #(PERIOD / 2);
      {clk_core, clk_afe, clk_reg} = 3'b000;
    end
    $display("shift done");
    $finish;
  end

endmodule
