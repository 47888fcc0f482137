module counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      a_below_five : assert (count < 4'd5);
      count <= count + 4'd1;
    end
  end

endmodule
