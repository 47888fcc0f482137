`timescale 1ns/1ps

module wrapper_tb;

  real period_ns = 11.111;
  int  cycles = 20000;
  int  errors = 0;
  int  reads = 0;
  int  held_checks = 0;

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // devices
  logic        narrow_enable = 1'b0;
  logic        narrow_write = 1'b0;
  logic [7:0]  narrow_addr = '0;
  logic [31:0] narrow_wdata = '0;
  logic [31:0] narrow_rdata;
  logic        wide_enable = 1'b0;
  logic        wide_write = 1'b0;
  logic [7:0]  wide_addr = '0;
  logic [63:0] wide_wdata = '0;
  logic [63:0] wide_rdata;
  logic        gate_enable = 1'b0;
  logic        test_enable = 1'b0;
  logic        gated_clk;

  sram_256x32 u_narrow (
    .clk    (clk),
    .enable (narrow_enable),
    .write  (narrow_write),
    .addr   (narrow_addr),
    .wdata  (narrow_wdata),
    .rdata  (narrow_rdata)
  );

  sram_256x64 u_wide (
    .clk    (clk),
    .enable (wide_enable),
    .write  (wide_write),
    .addr   (wide_addr),
    .wdata  (wide_wdata),
    .rdata  (wide_rdata)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // reference memories
  logic [31:0] narrow_memory [256];
  logic [63:0] wide_memory [256];
  logic [31:0] narrow_expect;
  logic [63:0] wide_expect;
  logic        narrow_known = 1'b0;
  logic        wide_known = 1'b0;
  logic        narrow_idle_since_read = 1'b0;

  // Addresses stay in a small window most of the time, so that a read often
  // meets a word written a cycle or two before.
  function automatic logic [7:0] pick_address();
    if ($urandom_range(3) == 0) begin
      return 8'($urandom_range(255));
    end
    return 8'($urandom_range(7));
  endfunction

  // Results are checked on the rising edge, where the design registers rdata.
  always @(posedge clk) begin
    if (narrow_known && narrow_rdata !== narrow_expect) begin
      $display("ERROR %0t sram_256x32 rdata %h, expected %h", $time, narrow_rdata, narrow_expect);
      errors++;
    end
    if (wide_known && wide_rdata !== wide_expect) begin
      $display("ERROR %0t sram_256x64 rdata %h, expected %h", $time, wide_rdata, wide_expect);
      errors++;
    end
    if (narrow_known && narrow_idle_since_read) begin
      held_checks++;
    end

    if (narrow_enable && narrow_write) begin
      narrow_memory[narrow_addr] = narrow_wdata;
      narrow_idle_since_read = narrow_known;
    end else if (narrow_enable) begin
      narrow_expect = narrow_memory[narrow_addr];
      narrow_known = 1'b1;
      narrow_idle_since_read = 1'b0;
      reads++;
    end else begin
      narrow_idle_since_read = narrow_known;
    end

    if (wide_enable && wide_write) begin
      wide_memory[wide_addr] = wide_wdata;
    end else if (wide_enable) begin
      wide_expect = wide_memory[wide_addr];
      wide_known = 1'b1;
    end
  end

  // stimulus, driven like register outputs, after every word is written once
  int fill = 0;

  always @(posedge clk) begin
    int choice;

    if (fill < 256) begin
      narrow_enable <= 1'b1;
      narrow_write <= 1'b1;
      narrow_addr <= 8'(fill);
      narrow_wdata <= $urandom;
      wide_enable <= 1'b1;
      wide_write <= 1'b1;
      wide_addr <= 8'(fill);
      wide_wdata <= {$urandom, $urandom};
      fill++;
    end else begin
      choice = $urandom_range(9);
      narrow_enable <= choice < 7;
      narrow_write <= choice < 3;
      narrow_addr <= pick_address();
      narrow_wdata <= $urandom;

      choice = $urandom_range(9);
      wide_enable <= choice < 7;
      wide_write <= choice < 3;
      wide_addr <= pick_address();
      wide_wdata <= {$urandom, $urandom};
    end
  end

  // The gate inputs change once in every phase, high phase included, and
  // every cycle must carry exactly the pulse selected at its rising edge.
  logic gate_selected = 1'b0;
  int   gated_edges = 0;
  int   gated_cycles = 0;

  always begin
    @(clk);
    #(period_ns * ($urandom_range(40) + 5) / 100.0);
    gate_enable = 1'($urandom_range(1));
    test_enable = $urandom_range(5) == 0;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    gate_selected = gate_enable | test_enable;
    if (gate_selected) begin
      gated_cycles++;
    end
    #(period_ns / 4.0);
    if (gated_edges != int'(gate_selected)) begin
      $display("ERROR %0t clock_gate gave %0d edges, expected %0d", $time, gated_edges, gate_selected);
      errors++;
    end
    if (gated_clk !== gate_selected) begin
      $display("ERROR %0t clock_gate output %b in the high phase, expected %b", $time, gated_clk, gate_selected);
      errors++;
    end
    gated_edges = 0;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (gated_clk !== 1'b0) begin
      $display("ERROR %0t clock_gate output %b in the low phase", $time, gated_clk);
      errors++;
    end
  end

  // run
  initial begin
    repeat (cycles) @(posedge clk);
    $display("reads %0d, held-data checks %0d, gated cycles %0d, errors %0d", reads, held_checks, gated_cycles, errors);
    if (errors == 0) begin
      $display("WRAPPER PASS");
    end else begin
      $display("WRAPPER FAIL");
    end
    $finish;
  end

endmodule
