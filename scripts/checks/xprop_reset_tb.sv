`timescale 1ns/1ps

module xprop_reset_tb;

  parameter real CORE_PERIOD = 7.5;
  parameter real AFE_PERIOD = 15.0;
  parameter real REG_PERIOD = 20.0;
  parameter real HOLD = 200.0;
  parameter real RUN = 2000.0;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AFE_PERIOD / 2) clk_afe = ~clk_afe;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // checks
  string phase = "none";
  bit armed = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int mac_data_samples = 0;
  int reg_rdata_samples = 0;
  int violations = 0;

  function automatic void flag(string name, string value);
    violations++;
    $display("violation: %0.3f ns phase %s %s = %s", $realtime, phase, name, value);
  endfunction

  function automatic void check_core();
    core_samples++;
    if ($isunknown(mac_valid)) flag("mac_valid", $sformatf("%b", mac_valid));
    if ($isunknown(mac_last)) flag("mac_last", $sformatf("%b", mac_last));
    if ($isunknown(mac_error)) flag("mac_error", $sformatf("%b", mac_error));
    if (mac_valid === 1'b1) begin
      mac_data_samples++;
      if ($isunknown(mac_data)) flag("mac_data", $sformatf("%b", mac_data));
    end
  endfunction

  function automatic void check_reg();
    reg_samples++;
    if ($isunknown(reg_ack)) flag("reg_ack", $sformatf("%b", reg_ack));
    if ($isunknown(reg_irq)) flag("reg_irq", $sformatf("%b", reg_irq));
    if (reg_ack === 1'b1) begin
      reg_rdata_samples++;
      if ($isunknown(reg_rdata)) flag("reg_rdata", $sformatf("%b", reg_rdata));
    end
  endfunction

  // outputs are read mid-cycle of their own clock
  always @(negedge clk_core) begin
    if (armed) check_core();
  end

  always @(negedge clk_reg) begin
    if (armed) check_reg();
  end

  // Each phase is also sampled 1 ns after its reset edge. At power-up that is
  // before the first clock edge, so a control flop without a reset is still X
  // when it is read.
  task automatic pulse(string name, logic [2:0] asserted);
    phase = name;
    {rst_reg_n, rst_afe_n, rst_core_n} = ~asserted;
    armed = 1'b1;
    #1.0;
    check_core();
    check_reg();
    #(HOLD - 1.0);
    {rst_reg_n, rst_afe_n, rst_core_n} = 3'b111;
    #(RUN);
    $display("phase %s: reset held %0.1f ns, run %0.1f ns after release", name, HOLD, RUN);
  endtask

  // Reset edges fall 0.3 ns off the 1.25 ns grid of the clock edges, to keep
  // them apart from every clock edge.
  initial begin
    #1.3;
    pulse("together", 3'b111);
    pulse("rst_core_n", 3'b001);
    pulse("rst_afe_n", 3'b010);
    pulse("rst_reg_n", 3'b100);
    pulse("together", 3'b111);
    $display("samples: clk_core %0d, clk_reg %0d, mac_data %0d, reg_rdata %0d",
             core_samples, reg_samples, mac_data_samples, reg_rdata_samples);
    $display("xprop result: %0d violations", violations);
    $finish;
  end

endmodule
