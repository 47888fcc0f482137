module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // one copy per unit, so the release is timed over a local tree only
  (* keep *) logic stage;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n)
      stage <= 1'b0;
    else
      stage <= 1'b1;

  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
