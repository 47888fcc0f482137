Receive mends after release 1.4
===============================

Four defects of release 1.4 lost or corrupted data with inputs that the
interface description and the specification allow. Each was reproduced on the
released RTL, mended at its cause, and given a test in the top-level bench
that fails on the released RTL and passes on the mended one. The mends were
then reviewed by a reader who had the requirements and the documents only
(design review, rows K1 to K4 and M1 to M6).

Causes and fixes
----------------

Descriptor queue. rx_back held two descriptors, the one that the back
sequencer works on included, and dropped a third start with
STATUS.LAG_LATE. With frames of 184 chips (one byte at CONFIRM 1) the ring's
512 chips can hold the ends of three more frames while the back sequencer
works on one. The queue is now a shift register of four with its head in
entry 0, and the capture unit's list of frame ends holds four. At LAG 511 a
list of two still lost four trace words, so both were needed. STATE[10:8]
gives the count.

Capture ring. After each frame the capture unit puts PAD_CHIPS pad chips into
equalizer slots while the AFE keeps delivering, so the fill rose by about
four a frame, and re-centring acted only with the back sequencer idle and no
descriptor queued, which a train never gives. Between frames the reader now
moves forward, in any cycle, to the nearer of LAG chips behind the writer and
LEAD_CHIPS (DC - 1) chips before the next frame's start. With LEAD_CHIPS one
lower, a 5% fast train of six 16-byte frames, in which the bound binds once a
frame, gave trace records that differ from the model from the second frame.
With DC - 1 all 15,936 trace words matched. The review then found that the
FIFO's pointer crossing can leave the fill two chips above LAG before a
read, so a LAG above 509 now acts as 509.

Survivor ring. Each frame started at the bank after the previous frame's last
bank, so frames shorter than two banks moved the writer on faster than one
bank per 4,096 cycles, and a stall within the stated limit let the writer
reach a bank that a blocked final traceback still needed. Frames are now
packed into one ring of 1,024 survivor words by step, with blocks still
counted from each frame's first step, so the decoded bits are those of the
model. A free pointer replaces the per-bank busy masks, a read waits a cycle
when the decoder writes its bank, and the job queue holds 16. The review
found that the reader's skips let one-byte frames bring a job every 628
cycles, so the limit is 8,600 cycles, not the 10,220 first derived.

Register port. request_accept ignored reg_req only in the cycle of reg_ack,
so a request still high in the next cycle started a second access with the
old address and data. It now also needs reg_ack low in the previous cycle.

The bench on the released RTL
-----------------------------

The new tests, played on the RTL of release 1.4 (lines from the runs'
logs):

===========  ==================================================================
Run          Lines
===========  ==================================================================
two_frames   ``38 MAC words received, 1 missing, 2 wrong``, ``STATUS reads 88,
             expected 08`` at LAG 256; at LAG 511 ``STATUS reads 8a``
mac_stall    ``145 MAC words received, 39 missing, 41 wrong``, ``STATUS reads
             0c, expected 08``
offset       ``byte 0 is 300``, ``STATUS reads 02, expected 08`` at the nominal
             clock and 50 ppm slow
regs         ``ID ... reads 0000``, ``LAG reads e512``, ``SOFT_SHIFT reads
             011f``
===========  ==================================================================

With all mends, ``signoff run signoff/eqrx_150.toml --only
lock,design,bench,coverage`` passed (bench 17 of 17 items), and the twelve
runs took 68 s together, against 56 s before the new tests.
``make check-assertions`` passed all twelve runs with the RTL's assertions
evaluated.

Scratch runs, kept outside the repository, showed each filed case failing
before and passing after its mend:

======================================================  ======================  ===================
Case                                                    Release 1.4             Mended
======================================================  ======================  ===================
72 back-to-back 8-byte frames, LAG 256, AFE 22 ppm      68 of 72, STATUS 0x1A   72 of 72, fill 257
slow
30 back-to-back 8-byte frames, LAG 480                  22, overflow from the   30 of 30, fill 481
                                                        ninth
35-byte frame and four 1-byte frames, LAG 511           STATUS 0x8A             5 of 5, bit-true
96-byte frame and four 1-byte frames, 7,783-cycle       two frames lost         all whole
stall
======================================================  ======================  ===================

Synthesis
---------

The flow's synthesis at 150 MHz, before and after (cells and area of the
synthesized netlist, SRAM macros counted in u_survivor):

=============  ===============  ===============  =================  =================
Instance       Cells before     Cells after      Area before (um2)  Area after (um2)
=============  ===============  ===============  =================  =================
u_capture      1,249            1,651            22,282             27,475
u_rx_back      907              1,187            14,620             20,613
u_viterbi      3,714            3,667            76,352             76,975
u_traceback    1,880            2,869            38,181             57,964
=============  ===============  ===============  =================  =================

The capture and queue figures were taken with the queue and ring mends
alone, the decoder figures with the survivor ring mend alone. The traceback
grows by about half, almost all in the 16 job entries. The layouts of both
outlines are built again from the mended netlist (runs, "Release 1.5").

Not checked
-----------

No bench run shows the FIFO crossing's spread at LAG 510 or 511 (review row
M2), because the bench's clocks drift too little within a frame. The train
headroom figures of the specification rest on the derivation and on the
scratch runs above, not on a committed test.
