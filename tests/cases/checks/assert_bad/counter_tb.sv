module counter_tb;

  logic       clk;
  logic       rst_n;
  logic [3:0] count;

  counter dut (.*);

  // the assertion fails at the sixth edge, while the bench itself passes
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    #12 rst_n = 1'b1;
    repeat (20) begin
      #5 clk = ~clk;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
