module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  // two 32-bit macros side by side, second ports unused
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (macro_rdata[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (macro_rdata[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // The macros drive dout0 only from the falling edge after the read until
  // just after the next rising edge. The word is passed straight through in
  // the cycle after a read and copied at the end of that cycle, so rdata
  // holds it until the next read as the IHP macro does. These flops have no
  // reset because the wrapper has no reset port, and rdata is undefined
  // before the first read on either kit.
  logic        read_cycle;
  logic [63:0] held_rdata;

  always_ff @(posedge clk) begin
    read_cycle <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      held_rdata <= macro_rdata;
    end
  end

  assign rdata = read_cycle ? macro_rdata : held_rdata;

endmodule
