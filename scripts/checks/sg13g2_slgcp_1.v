// Behavioural clock gate for Icarus, used in place of the kit's model, whose
// enable latch runs on the delayed signals of its timing checks.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // the latch is transparent from time zero, before any input has changed
  initial #0 if (!CLK) enable = GATE | SCE;

  // latch, transparent while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
