--- a/tb/afe_source.sv
+++ b/tb/afe_source.sv
@@ -15,6 +15,9 @@
   int played;
   bit stop;
 
+  // board with the I and Q lines exchanged
+  bit swap;
+
   initial begin
     afe_valid = 1'b0;
     afe_i = '0;
@@ -24,6 +27,7 @@
     presented = 0;
     played = 0;
     stop = 1'b0;
+    swap = 1'b0;
   end
 
   task automatic load(input string path, input int length);
@@ -49,8 +53,8 @@
   task automatic drive(input logic [16:0] word);
     @(negedge clk_afe);
     afe_valid <= word[16];
-    afe_i <= word[15:8];
-    afe_q <= word[7:0];
+    afe_i <= swap ? word[7:0] : word[15:8];
+    afe_q <= swap ? word[15:8] : word[7:0];
   endtask
 
   // the loaded stimulus, until stop is set
--- a/tb/eqrx_tb.sv
+++ b/tb/eqrx_tb.sv
@@ -76,6 +76,7 @@
   localparam logic [7:0] STATE       = 8'h0A;
   localparam logic [7:0] FILL        = 8'h0B;
   localparam logic [7:0] FRAMES      = 8'h0C;
+  localparam logic [7:0] AFE_CFG     = 8'h0D;
   localparam logic [7:0] SNAP        = 8'h10;
   localparam logic [7:0] CHIPS_LO    = 8'h11;
   localparam logic [7:0] CHIPS_HI    = 8'h12;
@@ -108,6 +109,13 @@
   localparam int STALL_LIMIT = 7783;
   localparam realtime RESET_NS = 100.0;
 
+  // ramp chips of the IQ_SWAP switch test, and the chip of two_frames at
+  // which IQ_SWAP is written, inside the first frame's payload (chips 460
+  // to 1507)
+  localparam int SWITCH_CHIPS = 64;
+  localparam int SWITCH_AFTER = 24;
+  localparam int PAYLOAD_CHIP = 900;
+
   string test;
   int seed;
   int unsigned random_state;
@@ -1191,7 +1199,7 @@
   endfunction
 
   task automatic run_regs();
-    field_t read_write [11];
+    field_t read_write [12];
     logic [7:0] read_only [10];
     logic [7:0] unlisted [10];
     logic [15:0] patterns [3];
@@ -1214,11 +1222,11 @@
       '{DETECT, 16'h1028, 16'h1F7F}, '{LOOP, 16'h5339, 16'hFFFF},
       '{REF_AMP, 16'd256, 16'h07FF}, '{SOFT_SHIFT, 16'd7, 16'h000F},
       '{TAP_SEL, 16'h0000, 16'h000F}, '{CAP_ADDR, 16'h0000, 16'h01FF},
-      '{STATUS, 16'h0000, 16'h00FF}
+      '{AFE_CFG, 16'h0000, 16'h0001}, '{STATUS, 16'h0000, 16'h00FF}
     };
     read_only = '{STATE, FILL, FRAMES, CHIPS_LO, CHIPS_HI, CYCLES_LO, CYCLES_HI,
                   CAP_LO, CAP_HI, ID};
-    unlisted = '{8'h0D, 8'h0E, 8'h0F, 8'h15, 8'h17, 8'h1B, 8'h1F, 8'h20, 8'h80, 8'hFF};
+    unlisted = '{8'h0E, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1B, 8'h1F, 8'h20, 8'h80, 8'hFF};
     ring_chips = '{0, 17, 39};
 
     start_run();
@@ -1256,6 +1264,9 @@
     expect_reg(FRAME_BYTES, 16'h0FFF, 16'd1, "FRAME_BYTES written with 0 stores 1");
     reg_write(DETECT, 16'h0008);
     expect_reg(DETECT, 16'h1F7F, 16'h0118, "CONFIRM and SFD_TIMEOUT written with 0 store 1");
+    reg_write(AFE_CFG, 16'hFFFF);
+    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, "AFE_CFG written with FFFF keeps IQ_SWAP alone");
+    reg_write(AFE_CFG, 16'h0000);
     reg_write(FRAME_BYTES, 16'd64);
     reg_write(DETECT, 16'h1028);
     reg_write(STATUS, 16'hFFFF);
@@ -1404,6 +1415,184 @@
     expect_reg(STATUS, NOT_DONE, 16'(1 << LAG_LATE), "frame with LAG 16: STATUS.LAG_LATE alone");
     check_frames(0, "frame with LAG 16");
     reg_write(LAG, head[4][15:0]);
+
+    iq_swap();
+  endtask
+
+  function automatic logic [31:0] exchanged(input logic [31:0] word);
+    return {word[23:16], word[31:24], word[7:0], word[15:8]};
+  endfunction
+
+  // AFE_CFG.IQ_SWAP, mostly on a board with afe_i and afe_q exchanged
+  task automatic iq_swap();
+    logic [15:0] data;
+    int write_word;
+    int chips;
+    int count;
+    bit ok;
+
+    swap_switch();
+
+    // the exchanged input holds no frame while IQ_SWAP is clear
+    reset_quiet();
+    frames_seen = 0;
+    expect_reg(AFE_CFG, 16'hFFFF, 16'h0000, "AFE_CFG after the resets");
+    load_case("trace");
+    chips = u_afe.sample_word.size() / 2;
+    u_afe.swap = 1'b1;
+    configure(head[9][15:0]);
+    u_mac.clear();
+    u_mac.collect = 1'b1;
+    u_afe.play();
+    collect_all();
+    check(u_mac.collected.size() == 0,
+          $sformatf("exchanged input with IQ_SWAP clear: %0d MAC words", u_mac.collected.size()));
+    check_frames(0, "exchanged input with IQ_SWAP clear");
+    check_status(16'h0000, "exchanged input with IQ_SWAP clear");
+
+    // IQ_SWAP is set before the other registers are written, and CTRL
+    // written whole during the frame must leave it set
+    reg_write(AFE_CFG, 16'h0001);
+    configure(head[9][15:0]);
+    write_word = payload_word(200, 64);
+    u_mac.clear();
+    expect_mac();
+    start_stimulus();
+    wait (u_afe.position >= write_word);
+    reg_write(CTRL, head[9][15:0] | 16'h0002);
+    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, "IQ_SWAP after CTRL = 3 is written during the frame");
+    wait (u_afe.position == stim_words);
+    wait_mac(30000, "exchanged input with IQ_SWAP set, CTRL written during the frame");
+    check_frames(frames_expected, "exchanged input with IQ_SWAP set");
+    check_status(16'(1 << FRAME_DONE), "exchanged input with IQ_SWAP set");
+    ring_against_stimulus(chips, "exchanged input with IQ_SWAP set");
+
+    // the same frame traced, which compares every equalizer output and the
+    // taps; CTRL is cleared and set again during the frame
+    u_mac.clear();
+    expect_trace();
+    start_stimulus();
+    wait (u_afe.position >= write_word);
+    reg_write(CTRL, 16'h0000);
+    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, "IQ_SWAP after CTRL = 0 is written during the frame");
+    reg_write(CTRL, head[9][15:0]);
+    wait (u_afe.position == stim_words);
+    wait_mac(30000, "trace records of the exchanged input with IQ_SWAP set");
+    check_taps("exchanged input with IQ_SWAP set");
+    expect_reg(STATUS, NOT_DONE, 16'h0000, "traced frame of the exchanged input: no error bit");
+    clear_status();
+    reg_read(FRAMES, data);
+    frames_seen = int'(data);
+
+    // IQ_SWAP cleared in the payload of a frame being received: the frame
+    // still ends with FRAME_BYTES bytes, whose values are not defined, and
+    // no later frame of the exchanged input is found
+    load_case("two_frames");
+    configure(head[9][15:0]);
+    write_word = u_afe.sample_word[2 * PAYLOAD_CHIP];
+    u_mac.clear();
+    u_mac.collect = 1'b1;
+    start_stimulus();
+    wait (u_afe.position >= write_word);
+    reg_write(AFE_CFG, 16'h0000);
+    wait (u_afe.position == stim_words);
+    collect_all();
+    count = u_mac.collected.size();
+    ok = count == int'(head[3]);
+    for (int k = 0; ok && k < count; k++) begin
+      ok &= u_mac.collected[k][9:8] == {1'b0, k == count - 1};
+    end
+    check(ok, $sformatf("IQ_SWAP cleared during a frame: %0d bytes, expected %0d with mac_last on the last alone",
+                        count, head[3]));
+    check_frames(1, "IQ_SWAP cleared during a frame");
+    check_status(16'(1 << FRAME_DONE), "IQ_SWAP cleared during a frame");
+
+    // IQ_SWAP set in the payload of the first frame, which is not found; the
+    // second and fourth frames are decoded whole
+    u_mac.clear();
+    for (int k = int'(head[3]); k < mac_count; k++) begin
+      u_mac.expect_word(mac_words[k]);
+    end
+    start_stimulus();
+    wait (u_afe.position >= write_word);
+    reg_write(AFE_CFG, 16'h0001);
+    wait (u_afe.position == stim_words);
+    wait_mac(30000, "IQ_SWAP set during a frame, the frames after it");
+    check_frames(frames_expected - 1, "IQ_SWAP set during a frame");
+    check_status(16'((1 << FRAME_DONE) | (1 << SFD_TIMEOUT)), "IQ_SWAP set during a frame");
+
+    reg_write(AFE_CFG, 16'h0000);
+    u_afe.swap = 1'b0;
+  endtask
+
+  // IQ_SWAP set while ramp chips arrive. Every ring word is whole in one
+  // orientation, and the orientation changes once, no earlier than the
+  // chips that the FIFO can still hold at the request and no later than the
+  // first chip completed after reg_ack.
+  task automatic swap_switch();
+    logic [31:0] word;
+    int requested;
+    int acknowledged;
+    int first_exchanged;
+    bit ok;
+
+    reset_quiet();
+    fork
+      u_afe.ramp(0, 2 * SWITCH_CHIPS);
+    join_none
+    wait (u_afe.presented == 2 * SWITCH_AFTER);
+    requested = u_afe.presented / 2;
+    reg_write(AFE_CFG, 16'h0001);
+    acknowledged = u_afe.presented / 2;
+    wait (u_afe.presented == 2 * SWITCH_CHIPS);
+    afe_cycles(10);
+    expect_reg(FILL, 16'h03FF, 16'(SWITCH_CHIPS), "FILL after the IQ_SWAP ramp");
+
+    ok = 1'b1;
+    first_exchanged = -1;
+    for (int chip = 0; chip < SWITCH_CHIPS; chip++) begin
+      read_ring(chip, word);
+      if (word == ramp_chip(2 * chip)) begin
+        ok &= first_exchanged < 0;
+      end else if (word == exchanged(ramp_chip(2 * chip)) && first_exchanged < 0) begin
+        first_exchanged = chip;
+      end else if (word != exchanged(ramp_chip(2 * chip))) begin
+        ok = 1'b0;
+        $display("ring word %0d is %08h, neither %08h nor %08h", chip, word, ramp_chip(2 * chip),
+                 exchanged(ramp_chip(2 * chip)));
+      end
+    end
+    check(ok && first_exchanged >= requested - FIFO_PAIRS - 2 && first_exchanged <= acknowledged,
+          $sformatf("IQ_SWAP set during a ramp: words whole, exchanged from chip %0d on (request at chip %0d, reg_ack at %0d)",
+                    first_exchanged, requested, acknowledged));
+  endtask
+
+  // ring words of the last pass of the loaded case, which followed base
+  // chips after a core reset; the words compared hold each of the 32 bits
+  // at 0 and at 1, and each bit differs from its exchanged partner in one
+  task automatic ring_against_stimulus(input int base, input string text);
+    logic [31:0] word;
+    logic [31:0] ones;
+    logic [31:0] zeros;
+    logic [31:0] differ;
+    int chips;
+    int wrong;
+
+    chips = u_afe.sample_word.size() / 2;
+    ones = '0;
+    zeros = '0;
+    differ = '0;
+    wrong = 0;
+    for (int chip = chips - 448; chip < chips; chip += 16) begin
+      read_ring(base + chip, word);
+      wrong += int'(word != stimulus_chip(chip));
+      ones |= word;
+      zeros |= ~word;
+      differ |= word ^ exchanged(word);
+    end
+    check(wrong == 0 && &ones && &zeros && &differ,
+          $sformatf("%s: %0d ring words differ from the stimulus, bits seen at 1 %08h, at 0 %08h, different from the partner %08h",
+                    text, wrong, ones, zeros, differ));
   endtask
 
   // resets
@@ -1434,6 +1623,12 @@
     expect_reg(FRAME_BYTES, 16'hFFFF, 16'd99, "write in the first clk_reg cycle after rst_reg_n rises");
     pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
     expect_reg(ID, 16'hFFFF, 16'hE512, "read in the first clk_reg cycle after all resets");
+    reg_write(AFE_CFG, 16'h0001);
+    afe_cfg_reset(1'b1, 1'b0, 1'b0, "rst_core_n");
+    afe_cfg_reset(1'b0, 1'b0, 1'b1, "rst_reg_n");
+    afe_cfg_reset(1'b0, 1'b1, 1'b0, "rst_afe_n");
+    afe_cfg_reset(1'b1, 1'b1, 1'b1, "all resets");
+    reg_write(AFE_CFG, 16'h0000);
 
     fifo_sweep(1'b0, 1'b1, "rst_afe_n");
     fifo_sweep(1'b1, 1'b0, "rst_core_n");
@@ -1448,6 +1643,16 @@
     traffic_resets();
   endtask
 
+  // AFE_CFG written, then read, in the first clk_reg cycle after a release;
+  // IQ_SWAP is set at each reset and only rst_core_n clears it
+  task automatic afe_cfg_reset(input bit core, input bit afe, input bit port, input string text);
+    pulse_resets(core, afe, port, RESET_NS);
+    expect_reg(AFE_CFG, 16'hFFFF, core ? 16'h0000 : 16'h0001, {"AFE_CFG read in the first clk_reg cycle after ", text});
+    pulse_resets(core, afe, port, RESET_NS);
+    reg_write(AFE_CFG, 16'hFFFF);
+    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, {"AFE_CFG written in the first clk_reg cycle after ", text});
+  endtask
+
   // rst_core_n is asserted with clk_core stopped and must act without a
   // clock edge. Test mode releases it without the synchronizers and unit
   // registers, which lets the first edge after the release run the logic.
@@ -1660,7 +1865,10 @@
     configure(head[9][15:0]);
     frames_seen = 0;
 
-    // rst_core_n in the payload in test mode, with clk_core stopped
+    // rst_core_n in the payload in test mode, with clk_core stopped; the
+    // frame comes through exchanged lines with IQ_SWAP set
+    reg_write(AFE_CFG, 16'h0001);
+    u_afe.swap = 1'b1;
     u_mac.clear();
     reset_word = payload_word(200);
     start_stimulus();
@@ -1671,6 +1879,8 @@
     check(u_mac.received == 0, "rst_core_n in test mode with clk_core stopped: no MAC byte");
     expect_reg(STATUS, 16'h00FF, 16'h0000, "rst_core_n in test mode with clk_core stopped: STATUS at its reset value");
     expect_reg(STATE, 16'h0337, 16'h0000, "rst_core_n in test mode with clk_core stopped: both sequencers idle");
+    expect_reg(AFE_CFG, 16'hFFFF, 16'h0000, "rst_core_n in test mode with clk_core stopped: IQ_SWAP clear");
+    u_afe.swap = 1'b0;
     afe_cycles(10);
     configure(head[9][15:0]);
 
@@ -1715,6 +1925,7 @@
       "workload":   watchdog_ns = 1.0e6;
       "mac_stall":  watchdog_ns = 2.0e6;
       "resets":     watchdog_ns = 3.0e6;
+      "regs":       watchdog_ns = 2.0e6;
       default:      watchdog_ns = 1.0e6;
     endcase
     fork
