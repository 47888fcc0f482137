package eqrx_pkg;

  // frame format
  localparam logic [31:0] PILOT_I = 32'hB8CD5E6D;
  localparam logic [31:0] PILOT_Q = 32'hE448581E;
  localparam logic [3:0]  CODE    = 4'b0100;

  // chip modes
  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_TRAIN = 2'd1;
  localparam logic [1:0] MODE_DATA  = 2'd2;

  typedef struct packed {
    logic [1:0] mode;
    logic       first;
    logic       payload_first;
    logic       last;
    logic       frame_id;
    logic       ref_i;
    logic       ref_q;
    logic [1:0] chip_pos;
    logic [7:0] index;
  } chip_tag_t;

  // register addresses
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_IRQ_EN      = 8'h03;
  localparam logic [7:0] ADDR_FRAME_BYTES = 8'h04;
  localparam logic [7:0] ADDR_LAG         = 8'h05;
  localparam logic [7:0] ADDR_DETECT      = 8'h06;
  localparam logic [7:0] ADDR_LOOP        = 8'h07;
  localparam logic [7:0] ADDR_REF_AMP     = 8'h08;
  localparam logic [7:0] ADDR_SOFT_SHIFT  = 8'h09;
  localparam logic [7:0] ADDR_STATE       = 8'h0A;
  localparam logic [7:0] ADDR_FILL        = 8'h0B;
  localparam logic [7:0] ADDR_FRAMES      = 8'h0C;
  localparam logic [7:0] ADDR_AFE_CFG     = 8'h0D;
  localparam logic [7:0] ADDR_SNAP        = 8'h10;
  localparam logic [7:0] ADDR_CHIPS_LO    = 8'h11;
  localparam logic [7:0] ADDR_CHIPS_HI    = 8'h12;
  localparam logic [7:0] ADDR_CYCLES_LO   = 8'h13;
  localparam logic [7:0] ADDR_CYCLES_HI   = 8'h14;
  localparam logic [7:0] ADDR_TAP_SEL     = 8'h18;
  localparam logic [7:0] ADDR_TAP_I       = 8'h19;
  localparam logic [7:0] ADDR_TAP_Q       = 8'h1A;
  localparam logic [7:0] ADDR_CAP_ADDR    = 8'h1C;
  localparam logic [7:0] ADDR_CAP_LO      = 8'h1D;
  localparam logic [7:0] ADDR_CAP_HI      = 8'h1E;

  localparam logic [15:0] ID_VALUE = 16'hE512;

  // status and interrupt bits
  localparam int STATUS_FIFO_OVF    = 0;
  localparam int STATUS_RING_OVF    = 1;
  localparam int STATUS_OUT_OVR     = 2;
  localparam int STATUS_FRAME_DONE  = 3;
  localparam int STATUS_SFD_TIMEOUT = 4;
  localparam int STATUS_AFE_ABORT   = 5;
  localparam int STATUS_TRACE_LOSS  = 6;
  localparam int STATUS_LAG_LATE    = 7;

  // reset values
  localparam logic [11:0] RESET_FRAME_BYTES = 12'd64;
  localparam logic [8:0]  RESET_LAG         = 9'd256;
  localparam logic [3:0]  RESET_THRESH      = 4'd8;
  localparam logic [2:0]  RESET_CONFIRM     = 3'd2;
  localparam logic [4:0]  RESET_SFD_TIMEOUT = 5'd16;
  localparam logic [3:0]  RESET_KP          = 4'd9;
  localparam logic [3:0]  RESET_KI          = 4'd3;
  localparam logic [3:0]  RESET_MU_TRAIN    = 4'd3;
  localparam logic [3:0]  RESET_MU_DATA     = 4'd5;
  localparam logic [10:0] RESET_REF_AMP     = 11'd256;
  localparam logic [3:0]  RESET_SOFT_SHIFT  = 4'd7;

endpackage
