Oban-EQRX interface
===================

This document gives what is seen at the ports and in the registers of
Oban-EQRX, fully enough to verify the block from it. Function and numbers of
the signal path are in the Oban-EQRX specification.

Ports
-----

==============  =====  ======  ========  ==================================================
Port            Dir    Width   Clock     Function
==============  =====  ======  ========  ==================================================
clk_core        in     1                 core clock, 133.3 MHz or 150 MHz by grade
clk_afe         in     1                 AFE sample clock, 66.7 MHz or 75 MHz by grade
clk_reg         in     1                 register-port clock, 50 MHz
rst_core_n      in     1       async     core reset, active low
rst_afe_n       in     1       async     AFE-side reset, active low
rst_reg_n       in     1       async     register-port reset, active low
afe_valid       in     1       clk_afe   afe_i and afe_q hold a sample
afe_i           in     8       clk_afe   in-phase sample, two's complement
afe_q           in     8       clk_afe   quadrature sample, two's complement
mac_data        out    8       clk_core  decoded byte
mac_valid       out    1       clk_core  mac_data, mac_last and mac_error are valid
mac_last        out    1       clk_core  last byte of a frame (or of a trace record)
mac_error       out    1       clk_core  the frame was aborted (with mac_last)
mac_ready       in     1       clk_core  the MAC takes the byte
reg_req         in     1       clk_reg   register request
reg_we          in     1       clk_reg   write (1) or read (0)
reg_addr        in     8       clk_reg   register address
reg_wdata       in     16      clk_reg   write data
reg_ack         out    1       clk_reg   request complete, one cycle
reg_rdata       out    16      clk_reg   read data, valid with reg_ack
reg_irq         out    1       clk_reg   interrupt, level
scan_en         in     1                 scan shift enable
test_mode       in     1                 test mode (reset synchronizers bypassed)
scan_core_in    in     8       clk_core  scan chain inputs
scan_core_out   out    8       clk_core  scan chain outputs
scan_afe_in     in     1       clk_afe   scan chain input
scan_afe_out    out    1       clk_afe   scan chain output
scan_reg_in     in     1       clk_reg   scan chain input
scan_reg_out    out    1       clk_reg   scan chain output
==============  =====  ======  ========  ==================================================

The AFE pins are on the west edge, every other pin on the east edge. Scan
outputs are driven low in the RTL and connected by scan insertion. test_mode
and scan_en must be 0 in normal operation.

The block has two speed grades on one layout, 133 MHz and 150 MHz, whose
periods are given in the Oban-EQRX specification, section Clocks. clk_reg is
50 MHz in both. The port budgets, which are the largest input and output
delays outside the block, are the same in ns in both grades. Each is counted
from the mean arrival of the port's own clock at the block's registers.

==========================================  ========  ===========  ============
Ports                                       Clock     Input delay  Output delay
                                                      (ns)         (ns)
==========================================  ========  ===========  ============
afe_valid, afe_i, afe_q                     clk_afe   6.0
mac_ready                                   clk_core  3.0
mac_data, mac_valid, mac_last, mac_error    clk_core               3.4
reg_req, reg_we, reg_addr, reg_wdata        clk_reg   9.0
reg_ack, reg_rdata, reg_irq                 clk_reg                9.0
==========================================  ========  ===========  ============

Cycle counts in this document hold in both grades.

AFE samples
-----------

A sample is taken at each rising edge of clk_afe with afe_valid high. Two
consecutive samples form one chip, the first being the chip's first (even)
sample. afe_valid may fall for any number of cycles between samples, also
between the two samples of a chip, and the pairing carries on across the gap.
The pairing restarts at an even sample when the write side leaves reset.

With AFE_CFG.IQ_SWAP set, the I and Q parts of both samples of a chip are
exchanged, so afe_q is taken as the in-phase and afe_i as the quadrature
sample. The exchange is made as the chip is read out of the FIFO in clk_core,
ahead of the preamble detector and the capture ring. With IQ_SWAP clear the
samples are taken as they arrive.

The write side ignores samples while clk_afe's own reset, or the core's reset
as seen in clk_afe, is asserted, and until it has seen the core side out of
reset. The first sample accepted after the later of the two releases comes 3
to 6 clk_afe cycles after that release. A sample offered in the first cycle
after a reset ends is ignored.

If the FIFO is full a sample pair is dropped and STATUS.FIFO_OVF is set. The
core drains one pair every two core cycles, so this happens only while the core
side is held. A frame in progress is not aborted. It ends when its count of
payload chips has been stored, with the chips after the dropped pairs in their
place, and leaves FRAME_BYTES bytes with mac_last on the last and mac_error = 0.

MAC link
--------

A byte is transferred on each rising edge of clk_core with mac_valid and
mac_ready both high. Once mac_valid is high, mac_data, mac_last and mac_error
hold until the transfer. mac_ready may be low for any time. mac_valid does not
depend on mac_ready within a cycle.

The bytes of a frame leave in order, LSB-first bytes packed as transmitted,
and the frame's last byte has mac_last = 1 and mac_error = 0. A frame that is
aborted after it entered DATA ends with one extra byte 0x00 with mac_last = 1
and mac_error = 1. The bytes before it are valid decoded bytes.

The decoder does not wait for the MAC. With mac_ready low the output FIFO,
the reversal buffer, the survivor ring and the traceback's job queue fill.
mac_ready may stay low for up to 8,600 core cycles at any moment without
loss, whatever the lengths of the frames, which is 64.5 us at 133 MHz and
57.3 us at 150 MHz. Past that limit the rest of the frame is dropped,
STATUS.OUT_OVR is set, and the frame ends with the terminating byte after the
bytes that were already decoded.

The limit follows from the decoder's structure and is the same number of
cycles in both grades. One trellis step takes 16 cycles, so a block of 256
steps takes P = 4,096 cycles. The traceback makes one read per cycle, except
that a read waits in a cycle in which the decoder writes the same bank. The
decoder writes one word per step, so n reads take at most n + n/16 + 1
cycles.

* The output FIFO holds 31 data bytes and keeps its last entry for the
  terminating byte. The reversal buffer holds one traceback pass (32 bytes).
  The worst moment for the stall to begin is just after a pass has filled the
  reversal buffer with the FIFO empty.
* The pass that starts when block c fills frees block c-1, which the writer
  needs again when it reaches the start of block c+3, 1,024 words later. The
  writer advances one word per step, and frames that follow only delay it,
  so this holds across frame ends for any frame lengths. It gives
  3P - 823 = 11,465 cycles. The 823 cycles are 545 for the 512 reads of the
  pass that filled the buffer, 273 for the 256 output reads of the blocked
  pass and 5 of pipeline and handshake. The first of two final passes frees
  the block before the last in the same way, and a frame's last pass holds
  only its last block.
* Each frame end adds a job to the traceback's queue of 16, which the job in
  progress has already left, and a frame's first step needs two free
  entries. One-byte frames with the shortest preamble (184 chips at
  CONFIRM = 1) bring jobs faster than anything else, and their jobs wait
  behind the blocked one. They arrive every 736 cycles, but while the fill
  stands above LAG (a fast AFE clock's carried excess, or LAG lowered) the
  reader skips the 31 chips of each gap, and such a frame then takes only
  153 reads and 4 pad chips, 628 cycles. The 16th of these frames to start
  after the stall's start, counting one under way, finds fewer than two
  entries free unless the blocked job has ended. A frame under
  way began at most 240 cycles before the stall. The blocked job needs at
  most 580 cycles after the stall: 273 for the 256 output reads of a final
  traceback's first pass, 32 to move its bytes to the FIFO, 265 for the 248
  reads of the second pass and 10 of pipeline and handshake. This gives
  15 x 628 - 240 - 580 = 8,600 cycles, the limit above, and
  15 x 736 - 240 - 580 = 10,220 cycles while the fill stays at LAG.

A stall that begins at another moment can last longer without loss (up to
15,579 cycles within a frame), so only the limit above is guaranteed.

Trace mode
~~~~~~~~~~

With CTRL.TRACE set at a frame's start, the MAC link carries one record of
four bytes for each equalizer output of that frame tagged TRAIN or DATA,
instead of decoded bytes.

=====  =========================================
Byte   Contents
=====  =========================================
0      y_I[11:4]
1      {y_I[3:0], y_Q[11:8]}
2      y_Q[7:0]
3      chip index from the frame's start, low 8 bits
=====  =========================================

Byte 3 has mac_last = 1. A frame whose descriptor is cancelled (no SFD) has
already left the records of its TRAIN chips up to the cancel. A cancel
inserts no pad chips, so the records of the last TRAIN chips that are still
in the equalizer leave only when later chips arrive, ahead of whatever
follows them on the link. A traced frame
that is aborted simply stops sending records, without a terminating byte,
because every record is complete in itself. While decoded bytes of an earlier
frame are still waiting in the output FIFO, records are refused and count as
lost, so two frames never interleave on the link. The records leave at the equalizer's rate, one every
four cycles, so the link must be kept ready. A record that finds the output
FIFO full is dropped whole and sets STATUS.TRACE_LOSS, and the next record
that leaves has mac_error = 1 on its byte 3.

Register port
-------------

The host raises reg_req with reg_we, reg_addr and reg_wdata, and holds all of
them until it samples reg_ack = 1 at a rising edge of clk_reg. reg_ack is high
for exactly one cycle, and reg_rdata is valid in that cycle (zero for a
write). The host must then hold reg_req low for at least one clock edge before
the next request. The port ignores reg_req in the cycle of reg_ack and in the
cycle after it, so a host that drops reg_req one edge late starts no second
access.

An access takes at most 16 clk_reg cycles from reg_req to reg_ack while the
core runs. While the core is in reset, a request is held without reg_ack and
is carried out once the core is out of reset. A request that is in progress
in clk_reg when the core reset is seen there is started again after the reset,
so a write may be carried out twice, which has the same effect as once for
every register. A core reset that reaches clk_reg less than about three
clk_reg cycles before reg_ack lets that acknowledge through, and the access
was then carried out before the reset. A
register-port reset clears reg_ack and reg_irq, and a request that was in
progress may or may not have been carried out in the core.

reg_irq is high while any STATUS bit is set whose IRQ_EN bit is set. It
follows a change in STATUS within 6 clk_reg cycles.

Registers
---------

Unlisted addresses read as 0, and writes to them are ignored. Bits outside the
listed fields read as 0 and are ignored on writes. Read-only fields ignore
writes. A FRAME_BYTES, CONFIRM or SFD_TIMEOUT field written as 0 stores 1,
whatever the bits outside it. TAP_SEL values of TAPS and above read 0 from
TAP_I and TAP_Q.

=======  ===========  ======  =======  ===========================================
Address  Name         Access  Reset    Fields
=======  ===========  ======  =======  ===========================================
0x00     ID           RO      0xE512   identification
0x01     CTRL         RW      0x0000   [0] RX_EN, [1] TRACE
0x02     STATUS       RW1C    0x0000   sticky events, see below
0x03     IRQ_EN       RW      0x0000   [7:0] one enable for each STATUS bit
0x04     FRAME_BYTES  RW      64       [11:0] payload bytes, 1 to 4095
0x05     LAG          RW      256      [8:0] ring read lag in chips, above
                                       509 taken as 509
0x06     DETECT       RW      0x1028   [3:0] THRESH, [6:4] CONFIRM (1 to 7),
                                       [12:8] SFD_TIMEOUT in periods (1 to 31)
0x07     LOOP         RW      0x5339   [3:0] KP, [7:4] KI, [11:8] MU_TRAIN,
                                       [15:12] MU_DATA
0x08     REF_AMP      RW      256      [10:0] decision amplitude A
0x09     SOFT_SHIFT   RW      7        [3:0] despreader output shift
0x0A     STATE        RO      0        [2:0] front sequencer (SEARCH 0,
                                       PEAK 1, CONFIRM 2, SFD 3, COUNT 4),
                                       [5:4] back sequencer (IDLE 0, TRAIN 1,
                                       DATA 2), [10:8] descriptors held, the
                                       one that the back sequencer works on
                                       included (0 to 4)
0x0B     FILL         RO      0        [9:0] chips stored that the reader has
                                       neither read nor skipped
0x0C     FRAMES       RO      0        frames completed (as FRAME_DONE),
                                       wrapping
0x0D     AFE_CFG      RW      0x0000   [0] IQ_SWAP
0x10     SNAP         WO               any write copies the chip and cycle
                                       counters to CHIPS and CYCLES
0x11     CHIPS_LO     RO      0        copied chip count [15:0]
0x12     CHIPS_HI     RO      0        copied chip count [31:16]
0x13     CYCLES_LO    RO      0        copied cycle count [15:0]
0x14     CYCLES_HI    RO      0        copied cycle count [31:16]
0x18     TAP_SEL      RW      0        [3:0] tap read by TAP_I and TAP_Q
0x19     TAP_I        RO               c_I of the selected tap
0x1A     TAP_Q        RO               c_Q of the selected tap
0x1C     CAP_ADDR     RW      0        [8:0] ring address; a write reads the
                                       ring word into CAP_LO and CAP_HI
0x1D     CAP_LO       RO      0        ring word [15:0], I0 in [7:0], Q0 in
                                       [15:8]
0x1E     CAP_HI       RO      0        ring word [31:16], I1 in [7:0], Q1 in
                                       [15:8]
=======  ===========  ======  =======  ===========================================

STATUS bits, each set by its event and cleared by writing 1:

===  ===========  ==================================================
Bit  Name         Event
===  ===========  ==================================================
0    FIFO_OVF     an AFE sample pair was dropped at the FIFO
1    RING_OVF     the capture ring overflowed, the frame was aborted
2    OUT_OVR      the MAC held mac_ready low too long, frame aborted
3    FRAME_DONE   a frame completed: a decoded frame when its last
                  byte entered the output FIFO, a traced frame when
                  byte 3 of its last payload chip's record did
4    SFD_TIMEOUT  no SFD within SFD_TIMEOUT periods of confirmation
5    AFE_ABORT    an AFE reset aborted a frame being received
6    TRACE_LOSS   a trace record was dropped
7    LAG_LATE     a descriptor reached the back sequencer too late
===  ===========  ==================================================

Frames that end with the terminating byte, and cancelled frames, do not count
in FRAMES and set no FRAME_DONE.

The chip counter counts every chip slot of the equalizer (pad chips
included), and the cycle counter every core cycle, both from the core's reset,
wrapping at 2^32. A SNAP write copies both in the same cycle, so the ratio of
two copies' differences is the equalizer's rate.

Requests that meet
------------------

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
Write to FRAME_BYTES during a frame    The frame uses the value present when its
                                       SFD was found. A later write applies to
                                       the next frame.
Write to LOOP, REF_AMP, SOFT_SHIFT or  The frame uses the values present when its
CTRL.TRACE during a frame              first TRAIN chip was tagged. A later write
                                       applies to the next frame.
Write to DETECT or CTRL.RX_EN          Applies from the next live chip.
                                       Clearing RX_EN stops only a new
                                       acquisition from SEARCH, and a frame in
                                       PEAK, CONFIRM or later goes on. The
                                       periods that a frame being acquired has
                                       counted are compared with CONFIRM and
                                       SFD_TIMEOUT for equality, so a value
                                       lowered below that count acts only after
                                       the 5-bit count wraps. The frame may
                                       then be lost, or the front sequencer
                                       held in SFD for up to 32 periods after
                                       the write (a time-out at boundary
                                       CONFIRM + 32 + SFD_TIMEOUT). The host
                                       should write DETECT with RX_EN clear
                                       while STATE[2:0] reads SEARCH.
Write to AFE_CFG with CTRL.RX_EN set   Applies from the next chip read out of
during a frame                         the FIFO, and every chip read out after
                                       the write's reg_ack has the new
                                       orientation. Chips read out before the
                                       write keep the old one, so the frame in
                                       progress is received from mixed chips
                                       and its bytes are not guaranteed. A
                                       frame whose first detector hit falls on
                                       a chip read out after the write is
                                       received entirely in the new
                                       orientation. The host should change
                                       IQ_SWAP with CTRL.RX_EN clear.
Write to CTRL during a frame           IQ_SWAP is unchanged.
Write to LAG                           Applies at once to the read rules, the
                                       skip between frames included.
TAP_I or TAP_Q read while training     Returns the holding copy of the chip being
                                       filtered when the read reaches the core.
                                       TAP_I and TAP_Q are separate accesses and
                                       may come from different chips.
CAP_ADDR write while chips arrive      The ring word is read within 8 core
                                       cycles, in a cycle that the bank has free,
                                       so CAP_LO and CAP_HI hold it before the
                                       write's reg_ack. A chip written to that
                                       address in the meantime may or may not be
                                       seen. Equalizer reads and chip writes are
                                       never delayed by it.
CAP_ADDR write after a change of       The ring stores the chips of the FIFO's
IQ_SWAP                                read register, after the exchange.
                                       Chips read out of the FIFO before the
                                       change are returned in the old
                                       orientation, later chips in the new one.
Ring read and write on one bank in     The write waits one cycle in the capture
one cycle                              unit. The equalizer read goes first, and
                                       the order of the two has no visible effect
                                       because the reader is never within one
                                       chip of the writer on one address.
STATUS event and W1C of the same bit   The event wins, so the bit stays set.
in one cycle
SNAP during traffic                    Both counters are copied in one cycle.
Register access during a core reset    Held, then carried out after the reset
                                       (see Register port).
=====================================  =========================================
