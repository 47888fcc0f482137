module survivor_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [1:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_valid,
  input  logic [1:0]  rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // write data, one register per bank pair
  logic [63:0] data_north;
  logic [63:0] data_south;

  gated_reg #(.WIDTH(64)) u_write01 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (wr_valid && !wr_bank[1]),
    .d       (wr_data),
    .q       (data_north)
  );

  gated_reg #(.WIDTH(64)) u_write23 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (wr_valid && wr_bank[1]),
    .d       (wr_data),
    .q       (data_south)
  );

  // address and control, one register per bank
  logic [3:0] access;
  logic [3:0] writing;
  logic [3:0] enable;
  logic [3:0] write;
  logic [7:0] addr [4];
  logic [3:0] read_done;
  logic [1:0] read_sel;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign writing[b] = wr_valid && wr_bank == 2'(b);
    assign access[b]  = writing[b] || (rd_valid && rd_bank == 2'(b));

    gated_reg #(.WIDTH(9)) u_port (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (access[b]),
      .d       ({writing[b], writing[b] ? wr_addr : rd_addr}),
      .q       ({write[b], addr[b]})
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 4'b0000;
      read_done <= 4'b0000;
    end else begin
      a_read_yields : assert (!(wr_valid && rd_valid && wr_bank == rd_bank));
      enable    <= access;
      read_done <= enable & ~write;
    end
  end

  // banks and their output registers
  logic [63:0] dout [4];
  logic [63:0] held [4];

  sram_256x64 u_bank0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write[0]),
    .addr   (addr[0]),
    .wdata  (data_north),
    .rdata  (dout[0])
  );

  sram_256x64 u_bank1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write[1]),
    .addr   (addr[1]),
    .wdata  (data_north),
    .rdata  (dout[1])
  );

  sram_256x64 u_bank2 (
    .clk    (clk),
    .enable (enable[2]),
    .write  (write[2]),
    .addr   (addr[2]),
    .wdata  (data_south),
    .rdata  (dout[2])
  );

  sram_256x64 u_bank3 (
    .clk    (clk),
    .enable (enable[3]),
    .write  (write[3]),
    .addr   (addr[3]),
    .wdata  (data_south),
    .rdata  (dout[3])
  );

  gated_reg #(.WIDTH(64)) u_dout0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_done[0]),
    .d       (dout[0]),
    .q       (held[0])
  );

  gated_reg #(.WIDTH(64)) u_dout1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_done[1]),
    .d       (dout[1]),
    .q       (held[1])
  );

  gated_reg #(.WIDTH(64)) u_dout2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_done[2]),
    .d       (dout[2]),
    .q       (held[2])
  );

  gated_reg #(.WIDTH(64)) u_dout3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_done[3]),
    .d       (dout[3]),
    .q       (held[3])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel <= 2'd0;
    end else if (|read_done) begin
      read_sel <= {read_done[3] || read_done[2], read_done[3] || read_done[1]};
    end
  end

  assign rd_data = held[read_sel];

endmodule
