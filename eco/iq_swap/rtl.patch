diff --git a/rtl/afe_fifo.sv b/rtl/afe_fifo.sv
index dc1eaca..e7e2d29 100644
--- a/rtl/afe_fifo.sv
+++ b/rtl/afe_fifo.sv
@@ -11,6 +11,8 @@ module afe_fifo (
   input  logic [7:0]  afe_i,
   input  logic [7:0]  afe_q,
 
+  input  logic        iq_swap,
+
   output logic        chip_valid,
   output logic [31:0] chip_data,
   output logic        afe_clear,
@@ -225,6 +227,15 @@ module afe_fifo (
   // the event is a third stage, so the clear masks it
   assign fifo_overflow = overflow_event & afe_up;
 
+  // I/Q exchange in front of the read register
+  logic [31:0] chip_read;
+  logic [31:0] chip_swapped;
+  logic [31:0] chip_next;
+
+  assign chip_read    = storage[read_ptr[3:0]];
+  assign chip_swapped = {chip_read[23:16], chip_read[31:24], chip_read[7:0], chip_read[15:8]};
+  assign chip_next    = iq_swap ? chip_swapped : chip_read;
+
   logic chip_clk;
 
   clock_gate u_chip_gate (
@@ -238,7 +249,7 @@ module afe_fifo (
     if (!core_rst_n) begin
       chip_data <= '0;
     end else begin
-      chip_data <= storage[read_ptr[3:0]];
+      chip_data <= chip_next;
     end
   end
 
diff --git a/rtl/eqrx.sv b/rtl/eqrx.sv
index ed77a52..65985ba 100644
--- a/rtl/eqrx.sv
+++ b/rtl/eqrx.sv
@@ -198,6 +198,7 @@ module eqrx #(
   logic [3:0]  cfg_tap_sel;
   logic [8:0]  cfg_cap_addr;
   logic        cfg_cap_read;
+  logic        cfg_iq_swap;
 
   // frame copies of the configuration
   logic        frame_trace;
@@ -226,6 +227,7 @@ module eqrx #(
     .afe_valid     (afe_valid),
     .afe_i         (afe_i),
     .afe_q         (afe_q),
+    .iq_swap       (cfg_iq_swap),
     .chip_valid    (chip_valid),
     .chip_data     (chip_data),
     .afe_clear     (afe_clear),
@@ -670,6 +672,7 @@ module eqrx #(
     .cfg_tap_sel     (cfg_tap_sel),
     .cfg_cap_addr    (cfg_cap_addr),
     .cfg_cap_read    (cfg_cap_read),
+    .cfg_iq_swap     (cfg_iq_swap),
     .fifo_overflow   (fifo_overflow),
     .ring_overflow   (ring_overflow),
     .evt_out_overrun (evt_out_overrun),
diff --git a/rtl/eqrx_pkg.sv b/rtl/eqrx_pkg.sv
index 970d0e0..1c985cd 100644
--- a/rtl/eqrx_pkg.sv
+++ b/rtl/eqrx_pkg.sv
@@ -36,6 +36,7 @@ package eqrx_pkg;
   localparam logic [7:0] ADDR_STATE       = 8'h0A;
   localparam logic [7:0] ADDR_FILL        = 8'h0B;
   localparam logic [7:0] ADDR_FRAMES      = 8'h0C;
+  localparam logic [7:0] ADDR_AFE_CFG     = 8'h0D;
   localparam logic [7:0] ADDR_SNAP        = 8'h10;
   localparam logic [7:0] ADDR_CHIPS_LO    = 8'h11;
   localparam logic [7:0] ADDR_CHIPS_HI    = 8'h12;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 5ed0c7f..da49efd 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -28,6 +28,7 @@ module reg_file
   output logic [3:0]  cfg_tap_sel,
   output logic [8:0]  cfg_cap_addr,
   output logic        cfg_cap_read,
+  output logic        cfg_iq_swap,
 
   input  logic        fifo_overflow,
   input  logic        ring_overflow,
@@ -62,6 +63,7 @@ module reg_file
   logic write_snap;
   logic write_tap_sel;
   logic write_cap_addr;
+  logic write_afe_cfg;
 
   assign write_access      = access && write;
   assign write_ctrl        = write_access && addr == ADDR_CTRL;
@@ -85,6 +87,7 @@ module reg_file
   assign write_snap        = write_access && addr == ADDR_SNAP;
   assign write_tap_sel     = write_access && addr == ADDR_TAP_SEL;
   assign write_cap_addr    = write_access && addr == ADDR_CAP_ADDR;
+  assign write_afe_cfg     = write_access && addr == ADDR_AFE_CFG;
 
   // configuration
   logic [7:0] irq_en;
@@ -205,6 +208,16 @@ module reg_file
     .q       (cfg_cap_addr)
   );
 
+  // no clock gate on this bit, so that spare cells can build it in a
+  // metal-only change
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_iq_swap <= 1'b0;
+    end else if (write_afe_cfg) begin
+      cfg_iq_swap <= wdata[0];
+    end
+  end
+
   // sticky status and interrupt
   logic [7:0] status;
   logic [7:0] status_event;
@@ -300,6 +313,7 @@ module reg_file
       ADDR_STATE:       read_value = {6'b000000, queue_count, 2'b00, back_state, 1'b0, front_state};
       ADDR_FILL:        read_value[9:0] = ring_fill;
       ADDR_FRAMES:      read_value = frames;
+      ADDR_AFE_CFG:     read_value[0] = cfg_iq_swap;
       ADDR_CHIPS_LO:    read_value = chips_copy[15:0];
       ADDR_CHIPS_HI:    read_value = chips_copy[31:16];
       ADDR_CYCLES_LO:   read_value = cycles_copy[15:0];
