Oban-EQRX specification
=======================

Oban-EQRX is the chip-rate receiver of the touch-transfer transceiver. It takes
I/Q samples from the AFE at two samples per chip, equalizes them with a
fractionally spaced complex FIR whose taps are trained by normalized LMS,
removes the carrier offset, despreads at spreading factor 4, decodes the K=7
rate 1/2 convolutional code with a soft-decision Viterbi decoder and hands the
decoded bytes to the MAC. The block is implemented flat on IHP SG13G2 with six
SRAM macros. One layout serves two speed grades, 133 MHz and 150 MHz, and is
closed at 150 MHz at the slow corner (slow_1p08V_125C). The same RTL is
synthesized on sky130hd at 90 MHz as a reference.

The ports and registers are specified in the Oban-EQRX interface description.
This document gives the function, the numbers that verification needs, the
clocking and resets, and the floorplan.

Parameters
----------

====================  =========  ==================================================
Name                  Value      Meaning
====================  =========  ==================================================
TAPS                  8          complex taps of the equalizer, a multiple of 4
                                 from 8 to 16 (set by the first synthesis)
CENTER                TAPS/2     tap that starts at unity
DC                    TAPS/4     decision delay of the equalizer, in chips
PAD_CHIPS             DC + 2     zero chips inserted after each frame
LEAD_CHIPS            DC - 1     chips before a frame's start that the equalizer
                                 must read
RING_CHIPS            512        chips held by the capture ring
FIFO_PAIRS            16         sample pairs held by the AFE FIFO
OUT_ENTRIES           32         bytes held by the output FIFO
====================  =========  ==================================================

The planned size of the block is 50,250 logic cells at TAPS = 8, from the
first synthesis. That is about 1.6 times the estimate of 32,000 standard cells
that the block was planned with, because the kit has no full-adder cell and
every adder bit takes several gates. TAPS = 8 is the smallest tap count, so
it is the build.

Frame format
------------

A frame is a preamble of repeated 32-chip pilot periods, one inverted period
as the start-of-frame delimiter (SFD), and the payload. Every chip is a QPSK
point (I, Q) with I and Q in {+1, -1}. A code bit of 0 maps to +1 and a code
bit of 1 to -1.

Pilot period
  Chip j (0 to 31) of a pilot period is I = PILOT_I[j], Q = PILOT_Q[j], with
  PILOT_I = 0xB8CD5E6D and PILOT_Q = 0xE448581E (bit j of each word, 1 meaning
  -1). The periodic autocorrelation sidelobes of this sequence are at most
  8.95 against a peak of 64.

SFD
  One pilot period with both rails inverted.

Payload
  FRAME_BYTES bytes, each sent LSB first, followed by six zero tail bits, so a
  frame carries T = 8 x FRAME_BYTES + 6 input bits to the encoder. The encoder
  state s holds the last six input bits, the newest in bit 5, and starts at 0.
  For input bit u, r = {u, s} (u in bit 6), the first code bit is
  c0 = parity(r & 1111001b) (generator 171 octal), the second is
  c1 = parity(r & 1011011b) (generator 133 octal), and the next state is
  r[6:1]. Symbol k carries c0 of bit k on I and c1 on Q.

Spreading
  Symbol k is sent as chips 4k to 4k+3 of the payload. Chip j of a symbol is
  the symbol multiplied by CODE[j], CODE = (+1, +1, -1, +1).

The payload is therefore 4T chips long. At the AFE each chip is two samples
(T/2 spacing).

Receive sequence
----------------

AFE FIFO
~~~~~~~~

The core reads one chip at a time out of the AFE FIFO into the FIFO's read
register (chip_data, in clk_core), which feeds the preamble detector and the
capture ring. With AFE_CFG.IQ_SWAP set, the I and Q parts of both samples of
the chip are exchanged between the FIFO's read multiplexer and that register,
so every unit behind it sees the exchanged chip. A write of the bit acts from
the next chip read out of the FIFO.

Chip numbering
~~~~~~~~~~~~~~

Every chip that enters the core gets a 16-bit sequence number, counted from 0
after a core reset and wrapping. Its ring address is the low nine bits of the
sequence number, and its capture bank is bit 0. Comparisons between sequence
numbers are made modulo 2^16, so distances up to 32,767 chips are unambiguous.

Preamble detection
~~~~~~~~~~~~~~~~~~

The preamble detector works on the live chips, as they leave the AFE FIFO. For
chip n it forms r(n) as the sum of the chip's two samples (9 bits for each of I
and Q) and, over the last 32 chips,

* C(n) = sum over j of r(n-31+j) x conj(p(j)), so that
  C_I = sum(r_I p_I + r_Q p_Q) and C_Q = sum(r_Q p_I - r_I p_Q) (15 bits each),
* E(n) = sum of r_I^2 + r_Q^2 (23 bits, unsigned),
* M(n) = C_I^2 + C_Q^2 (30 bits, unsigned).

Chip n is a hit when M(n) > 4 x THRESH x E(n), THRESH being the 4-bit field of
the DETECT register. A pilot period with no noise gives M = 64 E, so THRESH/16
is the fraction of the ideal metric that is required. The detector's window
starts filled with zeros after a core reset.

The detector must accept a chip in any cycle, provided that at least two core
cycles separate consecutive chips, and its results leave in chip order with a
fixed latency. This lets the FIFO drain a backlog when the AFE clock is fast.

Front sequencer
~~~~~~~~~~~~~~~

The front sequencer follows the live chips.

========  ===================================================================
State     Action
========  ===================================================================
SEARCH    With RX_EN set, the first hit at chip t starts PEAK.
PEAK      For the two chips after the first hit, a hit with a larger M moves
          t to that chip (a tie keeps the earlier chip). After the second of
          them the state is CONFIRM.
CONFIRM   Chips t+32k (k = 1 to CONFIRM) must be hits. A miss returns to
          SEARCH. After the last one, a descriptor with start = t+1 is queued,
          C(t+32 CONFIRM) is kept as the reference, and the state is SFD.
SFD       At each chip w = t+32k that follows, D = C_I(w) C_I,ref + C_Q(w)
          C_Q,ref is formed against the previous period boundary's C. A hit
          with D < 0 is the SFD: the descriptor gets payload start w+1 and
          FRAME_BYTES, and the state is COUNT. Otherwise C(w) becomes the
          reference, also when w is not a hit. If the boundary
          w = t+32(CONFIRM+SFD_TIMEOUT) is not the SFD either, the descriptor
          is cancelled (STATUS.SFD_TIMEOUT) and the state is SEARCH. The
          test of boundary w is decided in the 16th core cycle after the
          one in which the detector delivers w, and the state is SEARCH
          from the cycle after that. Neither w nor a chip that the detector
          delivers up to the decision starts an acquisition.
COUNT     When the frame's last payload chip (w = payload start + 4T - 1) has
          been stored, the capture unit is told that the frame ends there, and
          the state is SEARCH at once.
========  ===================================================================

Because the pilot period starts at chip t+1 when the window ending at t matched
it, training starts on a pilot period boundary. The queue holds four
descriptors, the one that the back sequencer works on included. The ring holds
at most 512 chips and the shortest frame (one byte with CONFIRM = 1) takes 184,
so at most three more frames are confirmed while the back sequencer works on
one. The capture unit keeps the ends of as many frames. A descriptor that
arrives with four queued is dropped with STATUS.LAG_LATE.

An AFE reset seen in the core (see Resets) returns the front sequencer to
SEARCH. In SFD it cancels the descriptor, and in COUNT it marks the descriptor
aborted (STATUS.AFE_ABORT). A cancelled or aborted descriptor leaves the queue
at once, so it holds no entry against the frames that follow.

Shortest preamble and gap
~~~~~~~~~~~~~~~~~~~~~~~~~

The first hit needs a full period in the window, and CONFIRM more periods
follow it, so a preamble must hold at least CONFIRM + 2 pilot periods (four with
the default CONFIRM of 2, allowing one period for a window that starts mid
period) before its SFD. The front sequencer searches again from the chip after
a frame's last payload chip, so a frame may follow the last chip of the one
before it with no gap.

Elastic ring
~~~~~~~~~~~~

The capture ring stores every live chip. The equalizer reads it at most one
chip every four core cycles, under these rules:

1. A chip is read when at least LAG chips are stored behind the write side.
2. Once the front sequencer has stored a frame's last chip, the reader reads
   through to that chip whatever the fill.
3. After each frame's last chip, PAD_CHIPS zero chips are inserted into the
   equalizer's input before the next stored chip, so the outputs that need the
   frame's last chip never wait for samples that may not come. DC of them
   bring the last chip to the centre tap, and two more carry its output
   through the filter and the rotator, which advance only in slots that carry
   a chip. The pad chips are part of the bit-true model.
4. Between frames, a fill above LAG moves the reader forward to the nearer
   of two chips: the one that leaves exactly LAG chips stored, and chip
   s - LEAD_CHIPS of the next frame. The next frame is the oldest queued
   descriptor whose TRAIN has not begun, and s is its start. The reader is
   between frames after reset, from the moment it has read a frame's last
   chip, and while the back sequencer is idle, each time until it reaches
   chip s - LEAD_CHIPS of the next frame. The move is made in any cycle, also
   while pad chips are inserted. A stored frame end that the reader passes
   this way belongs to a descriptor dropped with STATUS.LAG_LATE, and it is
   forgotten without pad chips.
5. A chip that arrives with 512 chips stored would overwrite an unread chip.
   This is a ring overflow: the chip is written, the reader is moved so that
   exactly LAG chips are stored, both sequencers return to idle, every queued
   descriptor is dropped, a frame in progress is aborted, and STATUS.RING_OVF
   is set.

The chips that rule 4 skips reach no output tagged TRAIN or DATA, so these
outputs are those of the bit-true model, which reads every chip. A frame's
first TRAIN output is formed when chip s + DC enters the delay line, which then
holds chips s - DC + 1 to s + DC. The taps and the carrier loop restart with
that output, and the updates of earlier chips still in flight are dropped.
Chips s - LEAD_CHIPS to s - 1 are therefore the only chips before the start
that a tagged output needs. The pads of each frame are taken back as they are
inserted, so with the AFE clock nominal or slow the fill never exceeds LAG by
more than a chip or two, at any LAG.

A LAG above 509 acts as 509. Chips reach the ring through the FIFO's pointer
crossing, which moves each arrival by up to a cycle against the reader's
slots, so with a nominal AFE clock the fill can stand two chips above LAG
before a read, and 512 would leave no room for them.

LAG must exceed the acquisition latency, about 32 x (CONFIRM + 1) + 8 chips, or
the reader passes a frame's start before its descriptor arrives. The
descriptor reaches the capture unit when the live side is 32 x CONFIRM + 2
chips past the start at the nominal rate, a few more while the FIFO drains a
backlog. Until then the reader may skip to LAG chips behind the live side, so
the same bound keeps it from skipping chips s - LEAD_CHIPS to s - 1. A
descriptor whose start the reader has already passed is dropped with
STATUS.LAG_LATE.

With the AFE clock fast by a fraction f of its nominal rate, the fill grows by
f chips per chip read. A frame of L chips, from its start to its last payload
chip, that the reader reaches with LAG chips stored is read from chip
s - LEAD_CHIPS at one chip per slot, so the fill rises to
LAG + f (L + LEAD_CHIPS) at its last chip. The headroom is 512 - LAG chips,
and the longest such frame is (512 - LAG)/f - LEAD_CHIPS chips, about
2,560,000 chips at 100 ppm and 256,000 at 0.1% with the default LAG of 256.

In a train of frames the excess over LAG must also be taken back between
frames. When G chips lie between a frame's last chip and the next start, the
reader can skip G - LEAD_CHIPS chips while PAD_CHIPS pads are inserted and
(1 + f) PAD_CHIPS chips arrive. An excess E at the last chip therefore leaves
E + (1 + f) PAD_CHIPS - (G - LEAD_CHIPS) chips over LAG at the next frame's
chip s - LEAD_CHIPS, or none when that is negative. The shortest preamble
gives G = 32, and every further pilot period adds 32. In a train at that gap
the fill returns to LAG before every frame of up to
(32 - LEAD_CHIPS - PAD_CHIPS)/f - LEAD_CHIPS - PAD_CHIPS chips, about 270,000
chips at 100 ppm and 27,000 at 0.1%, for LAG up to 485. Above that LAG the
single-frame limit is the smaller. Each longer frame in such a train adds
f (L + LEAD_CHIPS) + (1 + f) PAD_CHIPS - (32 - LEAD_CHIPS) chips to the excess
carried into the next frame, and the ring overflows when the carried excess
plus f (L + LEAD_CHIPS) reaches 512 - LAG. With the AFE clock slow, the reader
simply waits (empty slots change no state).

Back sequencer
~~~~~~~~~~~~~~

The back sequencer follows the chip that the equalizer's output refers to,
which is the chip that entered the delay line DC chips earlier (sequence number
a). It describes each equalizer output chip with a tag:

========  ===================================================================
Mode      Entered
========  ===================================================================
IDLE      After reset, after a frame's last payload chip, after a cancel or
          an abort. No adaptation takes place.
TRAIN     When a equals the head descriptor's start. The first TRAIN chip
          resets the taps and the carrier loop. The reference of chip a is
          pilot chip (a - start) mod 32, inverted within the SFD period.
DATA      When a equals the payload start. Decisions come from the slicer.
========  ===================================================================

The frame's configuration (LOOP, REF_AMP, SOFT_SHIFT, CTRL.TRACE) is copied
when its first TRAIN chip is tagged and holds for the whole frame. A cancelled
head descriptor is dropped and the back sequencer returns to IDLE. An aborted
one ends the frame at once.

Equalizer
---------

Samples are 8-bit signed. The delay line holds TAPS samples x(0) to
x(TAPS-1), x(0) the newest. For chip n it holds x(0) = s(2n+1), x(1) = s(2n)
and x(k) = s(2n+1-k).

Each tap k keeps a 24-bit complex accumulator W(k). Its filter coefficient is
c(k) = W(k) >>> 8 (16 bits, 1.0 = 2^14). After a TRAIN start every
accumulator is zero except W(CENTER) = 2^22 + j0.

Filter
~~~~~~

    y_I = sat12((sum of c_I x_I - c_Q x_Q + 2048) >>> 12)

    y_Q = sat12((sum of c_I x_Q + c_Q x_I + 2048) >>> 12)

The sums are exact (no intermediate rounding). sat12 saturates to
-2048..2047. With unity at CENTER, y(n) = 4 s(2n+1-CENTER), the second sample
of chip n - DC.

Each tap's coefficient is copied to a holding register once per chip, at the
start of the chip's filter slot, and the four products of that chip read the
copy, so one chip never mixes old and new taps.

Normalization
~~~~~~~~~~~~~

P(n) is the sum of x_I^2 + x_Q^2 over the delay line of chip n (20 bits,
unsigned), kept as a running sum of the samples that enter and leave. Let
P' = max(P, 1), E the position of its leading one (0 to 19), and m the four
bits below the leading one (taken after shifting P' left by 4 - E when E < 4).
The reciprocal is R = RECIP[m] with RECIP[i] = round(4096/(16 + i)), a table
of sixteen 9-bit values from 256 down to 132. The step shift is
sh = max(0, E + MU - 12), MU being MU_TRAIN in TRAIN and MU_DATA in DATA. The
scaled error is

    eps = sat12((e x R + round) >>> sh), round = 2^(sh-1) when sh > 0, else 0

for each of eps_I and eps_Q, so that eps is about 2^(20 - MU) e/P.

Decision and error
~~~~~~~~~~~~~~~~~~

The carrier loop gives the rotated output z and the carrier phase phi of the
chip (below). The decision (s_I, s_Q) is the pilot reference in TRAIN, and in
DATA s_I = +1 when z_I >= 0, else -1 (s_Q likewise). With A = REF_AMP,
Acos = (A x COS) >>> 10 and Asin = (A x SIN) >>> 10 for the chip's table
entry,

    d_I = s_I Acos - s_Q Asin,     d_Q = s_I Asin + s_Q Acos

    e_I = d_I - y_I,               e_Q = d_Q - y_Q      (14 bits)

which needs only additions once Acos and Asin are known.

Tap update (delayed NLMS)
~~~~~~~~~~~~~~~~~~~~~~~~~

For every chip n tagged TRAIN or DATA, each tap k is updated with the samples
that produced y(n):

    W_I(k) = sat24(W_I(k) + eps_I x_I(k) + eps_Q x_Q(k))

    W_Q(k) = sat24(W_Q(k) + eps_Q x_I(k) - eps_I x_Q(k))

that is W += eps conj(x). The update of chip n is first used by y(n+4). When
the first TRAIN chip of a frame falls on the slot in which an update of the
previous frame falls due, the reset wins and the update is lost. Pad chips
occupy slots like other chips, so they count in these latencies. The
loop is scheduled as follows, cycle 0 being the cycle in which y(n) is
registered. The update of chip n must be written within 12 cycles and before
the holding copy of chip n+4.

======  ===============================================================
Cycle   Stage
======  ===============================================================
0       y(n) registered at the filter output
1       rotator products y e^(-j phi)
2       z(n) registered
3       decision d, error e = d e^(j phi) - y (additions only)
4       e multiplied by R
5       rounding, shift and saturation to eps, replicated broadcast
        registers
6, 7    tap products eps conj(x(k)), two real multipliers per tap over two
        cycles
8       partial sums
9       tap accumulators updated
10, 11  holding copy of chip n+4 (cycle 10) and the first cycle of its
        filter
======  ===============================================================

The filter takes six cycles from the holding copy to y, and the holding copy
of chip n+4 is taken in cycle 10, right after the last tap accumulator is
written. The recursion therefore closes in exactly 16 cycles, the four slots
of chips n to n+3, and no cycle of the loop is free. The carrier loop has no
free cycle either, because the correction of chip n must reach the rotation
of chip n+2 (section Carrier loop). Neither loop takes a register stage,
because a stage would delay the tap update past y(n+4) or the corrected phase
past chip n+2, and the bit-true results would change. A path inside either
loop that fails timing must be shortened within its own cycle, and added
stages are placed only outside both recursions.

Carrier loop
------------

The NCO phase phi is 24 bits (a full turn is 2^24), and its table index is
phi[23:16]. COS[i] = round(1023 cos(2 pi i/256)) and
SIN[i] = round(1023 sin(2 pi i/256)), rounding half away from zero.

    z_I = sat12((y_I COS + y_Q SIN + 512) >>> 10)

    z_Q = sat12((y_Q COS - y_I SIN + 512) >>> 10)

The phase error is pe = s_I z_Q - s_Q z_I (14 bits), with the same decision as
the error path. For every chip tagged TRAIN or DATA the loop filter and NCO
update as

    freq = sat24(freq + (pe << KI))

    phi = (phi + freq + (pe << KP)) mod 2^24

using the new freq. Both start at zero on the first TRAIN chip.

=====  ===============================================================
Cycle  Stage
=====  ===============================================================
0      y(n) at the rotator input
1      rotator products
2      z(n) registered
3      phase error (additions), and its shift by KI
4      loop filter (freq from the shifted error, and the proportional
       term)
5      NCO phase register
=====  ===============================================================

The table read follows in cycle 6, so chip n+2 is rotated with the phase
corrected by chip n. The products A x COS and A x SIN take cycles 7 and 8,
because they are first needed by the error stage of chip n+2 (cycle 11). Formally, chip m is
rotated with phi after the updates of every chip up to m-2. The limit for this
loop is 6 cycles.

Every loop stage advances only in a chip slot that carries a chip. A slot with
no chip (the reader waiting for the ring) changes no state anywhere in the
equalizer or the loop, so the bit-true results do not depend on the timing of
the AFE clock.

Despreader
----------

For DATA chips, symbol k of the payload is formed from the chips a =
payload start + 4k + j, j = 0 to 3:

    S_I = sum of CODE[j] z_I,   S_Q = sum of CODE[j] z_Q       (14 bits)

    soft_I = clamp(S_I >>> SOFT_SHIFT, -7, 7)

and likewise soft_Q. A positive soft value favours a code bit of 0.

Viterbi decoder
---------------

The decoder runs one trellis step per symbol, which arrives every 16 core
cycles, and computes four add-compare-select operations per cycle. Branch
metrics are correlations:

    bm(c0, c1) = (c0 ? -soft_I : soft_I) + (c1 ? -soft_Q : soft_Q)

State s' = {u, s'[4:0]} at step k has the predecessors {s'[4:0], 0} and
{s'[4:0], 1}. The new metric is the larger of the two candidates; a tie takes
the predecessor ending in 0. The decision bit of s' is the last bit of the
chosen predecessor, and the 64 decision bits of one step form one survivor
word. Path metrics are 10 bits, compared modulo 2^10. At the frame's first step
state 0 starts at 0 and every other state at -128.

Survivor banks and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four survivor banks form one ring of 1,024 words, addressed by a 10-bit
position whose upper two bits select the bank and whose lower eight bits the
word. Each step's survivor word is written at the position after the previous
step's, and a frame's first step follows the previous frame's last step, so
frames are packed into the ring whatever their lengths.

The traceback works on blocks of 256 steps counted from the frame's first
step. When block b of a frame fills and is not the frame's last, the
traceback starts at the state with the largest metric at the block's last step
(found by a scan from state 0 that moves only on a strictly larger metric),
traces back through block b, and then through block b-1 of the same frame,
producing its 256 decoded bits. The frame's first block produces nothing when
it fills. At the frame's last step the traceback starts at state 0 (the tail
forces it), traces back through the last block and the one before it if that
has not been decoded, and produces every remaining bit. When the block before
the last is still undecoded, a first pass decodes it and a second pass from
the last step decodes the rest, because the reversal buffer holds one block. A
step's decoded bit is bit 5 of its state. Bits of the six tail steps are
dropped.

A traceback read may fall on the bank that the decoder writes in the same
cycle. The write takes the bank, and the read waits one cycle.

Words are released through a free pointer, an 11-bit position (the 10-bit
position and a wrap bit) below which every word has been released. A block
pass, and the first of two final passes, releases up to the start of the block
that it converged on. The last pass of a frame and a termination (section
Aborted frames) release up to the frame's last written step plus one. The
traceback completes its jobs in order. Its queue holds 16 jobs, one entry for
each filled block after a frame's first, each frame end and each termination.
The decoder overruns at a step whose position would reach the free pointer
plus 1,024, and at the first step of a block when fewer than two entries are
free, so that a termination always finds one.

Tracing back from state s' at step k, the predecessor at step k-1 is
{s'[4:0], D_k[s']}.

Decoded bytes are packed LSB first in transmission order and queued for the
MAC. The frame's last byte carries mac_last.

Output flow control
~~~~~~~~~~~~~~~~~~~

The decoder never stalls the receive path. The output FIFO, the reversal
buffer, the survivor ring and the traceback's job queue absorb mac_ready low
for a bounded time, given with its derivation in the interface description.
Beyond it the decoder overruns (section Survivor banks and traceback). The
rest of the frame is dropped, STATUS.OUT_OVR is set, and the frame ends with a
terminating byte. The terminations of frames that overrun one after another
share one queue entry, which counts their terminating bytes up to 255. Past
255 such frames the count stays at 255, and the further frames end without a
terminating byte, with STATUS.OUT_OVR set as for the others.

Aborted frames
~~~~~~~~~~~~~~

A frame that has entered DATA and is then aborted (ring overflow, AFE reset
during COUNT, output overrun) ends on the MAC link with one extra byte 0x00
carrying mac_last and mac_error. One output FIFO entry is kept free for it.
A frame that is aborted before DATA sends nothing. The frame's termination is
queued behind the traceback jobs already queued, which complete, so the
passes of earlier frames and the aborted frame's own queued passes emit their
bytes first. The terminating byte follows them, and the frame's undecoded
survivor words are released.

Clocks
------

==========  ======  ==========  ==========  ========  =========================
Clock       Port    133 MHz     150 MHz     Shift     Contents
                    grade       grade
==========  ======  ==========  ==========  ========  =========================
clk_core    east    7.5 ns      6.666 ns    40 ns     all processing, SRAMs,
                                                      MAC link, register file
clk_afe     west    15 ns       13.332 ns   40 ns     AFE input registers,
                                                      FIFO write side
clk_reg     east    20 ns       20 ns       40 ns     register-port handshake,
                                                      reg_irq
==========  ======  ==========  ==========  ========  =========================

The two speed grades share the layout and differ only in the periods of
clk_core and clk_afe. The periods of both grades and the port budgets are
kept in ``constraints/grades.tcl``. ``constraints/func/eqrx.sdc`` times the
133 MHz grade (sign-off configuration eqrx) and
``constraints/func/eqrx_150.sdc`` the 150 MHz grade (eqrx_150), and both
grades share the shift constraints. The port budgets are the same in ns in
both grades, and loop latencies are the same in cycles.

The three clocks are mutually asynchronous. Setup uncertainty is 225 ps and
hold uncertainty 50 ps on every clock, and timing carries 5% OCV. The core
processes at most one chip every four cycles, which gives 33.3 Mchip/s and
8.33 Mb/s decoded at 133 MHz, and 37.5 Mchip/s and 9.375 Mb/s at 150 MHz. At
that rate the AFE delivers one sample per clk_afe cycle, 66.7 MS/s or
75 MS/s.

Every path between two of the clocks, and every path from a reset pin, is
bounded to one core period whichever clock receives it (7.5 ns at 133 MHz,
6.666 ns at 150 MHz), and hold is not checked on these paths. The bound keeps
the bits of a Gray pointer or a held word within one cycle of the receiving
clock. The first stage of a synchronizer has one period of its receiving
clock, less the path to the second stage and its setup, to settle. That time
is shortest in clk_core, whose period is 7.5 ns or 6.666 ns. Gray pointers and
handshake toggles cross between domains in three stages, one more than the
synchronized reset clears, so a clear always acts first.

A pair dropped at the full FIFO flips the overflow toggle into clk_core only
when the core side's last seen value, synchronized back into clk_afe, equals
the toggle. One flip at most is then outstanding, so drops while clk_core is
held set STATUS.FIFO_OVF once and never cancel. Drops while a flip is
outstanding merge into it. The acknowledge returns within three clk_afe
cycles of the event, well before a W1C clear of the bit can follow the event
through reg_irq and the register port, so no drop after a clear is lost.

Resets
------

Each domain has its own active-low reset (rst_core_n, rst_afe_n, rst_reg_n),
asserted asynchronously within the domain and released through a two-stage
synchronizer. The synchronized core reset reaches each clk_core unit through
one more register of that unit, so that no release has to cross the strip in
one cycle. Every unit of the core leaves reset on the same edge, the third or
fourth clk_core edge after rst_core_n rises. In test mode the synchronizers and
the unit registers are bypassed. A reset of one domain reaches logic in another
domain only through a two-stage synchronizer, as a synchronous clear on that
logic's own clock edges, to avoid an asynchronous change inside a running
domain.

==========  ==============================  =================================
Reset       Own domain                      Other domains
==========  ==============================  =================================
rst_afe_n   AFE input registers, pair       FIFO read side cleared; front
            phase, FIFO write side          sequencer back to SEARCH (cancel
                                            or abort, see above)
rst_core_n  everything in clk_core, the     FIFO write side cleared and
            register file to its reset      refusing samples; the register
            values, mac_valid low           port holds any request
rst_reg_n   register port, reg_ack and      core side of the register
            reg_irq low                     handshake cleared
==========  ==============================  =================================

Both sides of the AFE FIFO are cleared when either reset is asserted. The
write side accepts no sample until it has seen the read side out of reset, and
the pair phase then starts at the first sample of a chip. No port accepts a
transfer while the logic behind it is in reset: samples are ignored, a
register request is held until the core is out of reset, and mac_valid stays
low.

Every reset must be held low for at least 100 ns. This covers two periods of
the slowest clock (clk_reg, 20 ns) for each synchronizer that must see it,
plus a third for the synchronous clears to act, and is more than the deepest
handshake (three stages) of every other domain.

Test
----

Scan is full: every flip-flop is a scan flop after insertion. There are eight
chains in clk_core (scan_core_in and scan_core_out), one in clk_afe
(scan_afe_in, scan_afe_out) and one in clk_reg (scan_reg_in, scan_reg_out).
No chain ends on a synchronizer's first stage. Every register bank with an
enable has its own clock gate, whose test enable is scan_en, except AFE_CFG.
That register holds a single bit, so its flip-flop takes the enable through a
multiplexer in place of a clock gate. Two modes are timed: func (scan_en = 0,
test_mode = 0) and shift (test_mode = 1, every clock at 40 ns, scan_en free).

Floorplan
---------

The die is a 4:1 strip with a core sized for 52% utilization by the
synthesized standard cells and macros. The capture banks lie on the north edge
over the equalizer region, and the survivor banks in pairs on the north and
south edges of the east band, every macro with its pins towards the logic. AFE
pins are on the west short edge, the MAC link and register port on the east
short edge, and no pin is on a long edge. The derivation of the outline and
the regions is in the floorplan notes.
