Verification
============

Oban-EQRX is verified against a bit-true reference model, which produces the
stimulus and the expected MAC bytes of every testbench case. The testbench
plays the cases through the RTL, and assertions in the RTL watch the two
adaptation loops in every run. The project's own checks cover X propagation
after reset, the scan chains, clock slew and TopMetal2 spacing.

Reference model
---------------

The model is written in Python with integer arithmetic and follows the
Oban-EQRX specification step by step, pad chips included. Its choices where
the specification leaves one are stated in the Reference model document. The
model tests (``python3 -m pytest model``) check its tables, the encoder, the
latencies of the tap and carrier loops, the trace record layout, Viterbi error
correction and a loopback over a clean and a three-path channel.

The cases are written by ``python3 model/gen_cases.py``. Each frame is sent
through a three-path channel with a carrier offset, noise at 20 dB SNR and
8-bit quantization, and the generator stops unless the model recovers every
payload with no bit error. The model tests fail when a committed case differs
from what the generator writes. The file formats and the cases are
described in the Testbench cases document.

Testbench
---------

The testbench ``eqrx_tb`` holds one instance of ``eqrx`` and three agents.

==============  ==============================================================
Agent           Function and checks
==============  ==============================================================
afe_source      plays a case's stimulus words, one per clk_afe cycle, a ramp
                of distinct samples or zero samples
mac_monitor     compares every MAC byte with the expected list, drives
                mac_ready and checks that mac_valid stays low in reset, does
                not follow mac_ready within a cycle, and holds with its data
                until the transfer
reg_host        carries out register accesses, dropping reg_req after the
                reg_ack edge or, in one test, one edge later, and checks
                that reg_ack is one cycle long, comes within 16 clk_reg
                cycles while clk_core runs, never comes while the core is
                in reset or without a request, and returns zero data for a
                write
==============  ==============================================================

The seed sets the phases of the three clocks and every random instant. Each
run starts by asserting the three resets together and releasing them in a
random order 101 to 400 ns later. A run passes when its last line is ``BENCH
PASS`` with no ``BENCH FAIL`` before it. A watchdog ends a run after 1 ms of
simulated time (2 ms for mac_stall, 3 ms for resets), and a failed RTL
assertion also fails it.

Runs
~~~~

The last column gives the rows of the Design review document.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Checks
     - Rows
   * - ``test=workload``
     - A 300-byte frame at the nominal clocks, decoded bytes against the
       model, FRAMES and STATUS.FRAME_DONE alone. Two SNAP copies give the
       sustained rate (see Sustained workload).
     -
   * - ``test=trace``
     - Every trace record of a 40-byte frame against the model, then the
       same frame decoded with CTRL.TRACE clear. With mac_ready low for 300
       cycles mid-frame, the records that leave must be whole and in order,
       the first after the gap must carry mac_error, and STATUS.TRACE_LOSS
       must be set alone. The records of the saturation case follow, and
       every tap must then read as the model's final tap.
     - DR9, S1
   * - ``test=offset``
     - One frame with clk_afe 0.1% fast and again 0.1% slow, with afe_valid
       gaps between chips and one inside a chip, decoded bytes against the
       model. Two 8-byte frames with no gap at LAG 511, with clk_afe nominal
       and 50 ppm slow, must both decode, with STATUS.FRAME_DONE alone (no
       RING_OVF), although the reader meets each frame's pad chips while
       chips arrive.
     - DR1, R3
   * - ``test=overflow``
     - LAG 448 and clk_afe 5% fast. The ring overflows in the payload, the
       frame ends with the terminating byte, STATUS.RING_OVF is set alone and
       reg_irq follows within 6 clk_reg cycles and clears after the W1C. The
       same case then decodes whole at the nominal clock. In the last bank of
       the mac_stall frame clk_core is stopped for 1.5 us while the AFE sends
       on. STATUS.FIFO_OVF and reg_irq must rise, and the frame must end
       normally with its first 160 bytes as the model's. With the AFE quiet
       before the restart, 1 to 4 pairs over a full FIFO must each set
       FIFO_OVF, and the ring must hold the first 16 pairs and then the pairs
       after the restart. A W1C of FIFO_OVF is swept over 16 core cycles
       against one dropped pair, and the bit must read set from the step at
       which the clear and the event meet in one cycle.
     - DR1, R5, S4
   * - ``test=resets``, seeds 1 to 4
     - A write issued during a core reset is held and carried out after it,
       and accesses are made in the first clk_reg cycle after each release.
       Each reset alone and all together, swept over 12 core cycles of a FIFO
       pointer increment and its synchronization, must leave consecutive
       chips in the ring and accept the first sample 3 to 6 clk_afe cycles
       after release.
       Each reset swept over every core cycle of a register write must give
       an outcome that the interface allows. In traffic, rst_afe_n before DATA
       sends nothing and sets STATUS.AFE_ABORT, rst_reg_n leaves the frame
       alone, rst_core_n drops waiting bytes, and a frame after all resets is
       decoded.
     - DR2, R1
   * - ``test=two_frames``
     - Two frames with the shortest preamble and no gap, 20 pilot periods
       without an SFD, then a good frame. Three frames decoded,
       STATUS.SFD_TIMEOUT and FRAME_DONE set, reg_irq raised by
       IRQ_EN.SFD_TIMEOUT. At CONFIRM 1, a 35-byte frame and four 1-byte
       frames with the shortest preamble and no gap, which hold three
       descriptors at once at LAG 256 and four at LAG 511. At both LAGs all
       five frames decode, FRAMES counts five, and STATUS reads FRAME_DONE
       alone (no LAG_LATE).
     - DR3, R2, S3
   * - ``test=mac_stall``
     - mac_ready low one bank (4,096 cycles) past the limit ends the frame
       with the terminating byte and STATUS.OUT_OVR. Low for exactly 7,783
       cycles (below the interface's limit of 8,600) across a bank boundary,
       and across a frame end with the next
       frame right behind it, loses nothing. The same holds when a 64-byte
       frame is followed with no gap by three 40-byte frames of less than
       two banks each, at CONFIRM 1 and LAG 113, and mac_ready falls 444
       cycles before the reader takes the first frame's last chip: all four
       frames decode, FRAMES counts four, and STATUS reads FRAME_DONE alone
       (no OUT_OVR).
       At the interface's limit for a fill that stays at LAG, 10,220
       cycles, a 64-byte frame is followed with no gap by sixteen 1-byte frames with the
       shortest preamble at CONFIRM 1, and mac_ready falls just before the
       first frame's first byte leaves (452 cycles after the reader takes
       its last chip), so that the frame's final traceback is blocked and
       the jobs of the 1-byte frames queue behind it. All seventeen frames
       decode, FRAMES counts seventeen, and STATUS reads FRAME_DONE alone.
       No run stalls for the 8,600 cycles that the interface guarantees
       while the fill stands above LAG and the reader skips the gaps.
     - DR4, K2, M1
   * - ``test=regs``
     - Reset values, read-write patterns, the stored 1 for a written 0,
       read-only and unlisted addresses, W1C, SNAP counters, ring words
       through CAP_ADDR idle and during traffic, taps readable while training
       and equal to the model's final taps after the frame, TAP_SEL of TAPS
       and above, reg_irq against IRQ_EN, at most one chip every four cycles,
       and LAG 16 losing the frame with STATUS.LAG_LATE. With reg_req
       dropped one edge after each reg_ack, reads of ID, LAG and SOFT_SHIFT
       after a write of LAG return their own registers, and a SNAP write
       copies CYCLES between its request and its reg_ack, so no write is
       carried out twice.
     - S2
   * - ``test=abrupt_end``
     - Samples end with the frame's last chip and the frame still completes.
       rst_afe_n in the middle of the payload ends the frame with the
       terminating byte and STATUS.AFE_ABORT, and the next frame is decoded.
       The samples of the mac_stall frame are then stopped at payload chip
       LAG + 2,048 and rst_afe_n follows 64 cycles later. The frame has taken
       511 trellis steps, so no block after its first has filled, and the
       terminating byte must be its only byte.
     - R4, R5

The review rows DR5 to DR8 are covered by sign-off checks on the layout and
not by the testbench. Row S5 is covered by writes of LOOP, REF_AMP,
SOFT_SHIFT and CTRL.TRACE during the trace run's frame and of FRAME_BYTES
after the SFD in abrupt_end.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run copies the chip and cycle counters at a quarter and at 17/20
of its stimulus and prints the ratio as ``FIGURE cycles_per_kchip``. At the
nominal clocks a chip arrives every four core cycles and the equalizer takes
one in each four-cycle slot, so the figure is 4,000. It is produced by

.. code-block:: sh

   signoff run signoff/eqrx.toml --only lock,design,bench

which gives ``bench_cycles_per_kchip=4000`` (6,175 chips in 24,701 cycles).
The specification's bounds for this figure are 3,960 to 4,000.

RTL assertions
--------------

The assertions are immediate assertions in clocked processes. The installed
Verilator (5.046) evaluates them in every build, with or without
``--assert``, so a failing assertion stops a sign-off bench run. ``make
check-assertions`` (``scripts/checks/assertions.py``) also plays the twelve
runs with ``--assert`` and the kit's SRAM functional views, and fails on any
assertion message. The loop latencies count from the cycle in which y(n) is
registered, and only in slots that carry a chip, as the specification counts
them. The copy in a_tap_before_copy is the holding copy that the filter reads.

=================  ============  ==========================================
Assertion          Module        Property
=================  ============  ==========================================
a_tap_loop         equalizer     tap update of chip n written within 12 cycles
a_tap_before_copy  equalizer     that update written before chip n+4's copy
a_phase_loop       carrier_loop  NCO phase of chip n written within 6 cycles
a_y_phase          carrier_loop  y(n) arrives in phase 0 of its slot
a_step_spacing     viterbi       trellis steps 16 cycles apart
a_marker_order     viterbi       no symbol taken while a frame marker waits
a_read_yields      survivor_mem  no bank written and read in one cycle
a_queue_room       traceback     no job added to a full queue
a_one_event        despreader    no symbol ends with an abort or early end
a_record_spacing   mac_out       a traced chip finds at most one byte left
=================  ============  ==========================================

Own checks
----------

Each check under ``scripts/checks`` exits with an error on a violation and
when it cannot run. ``tests/cases/checks/selftest.sh`` runs each of them on an
input built to break it, and on a clean input where one exists, and passes
only when every outcome and message is the expected one.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Proves
     - Seen to fail on
   * - xprop_reset
     - After the resets together and each alone, mac_valid, mac_last,
       mac_error, reg_ack and reg_irq are never X or Z, also 1 ns after the
       reset edge. It simulates the RTL (or a gate netlist) in four states
       with the kit's cell models.
     - an RTL copy without the reset of reg_ack
   * - scan_shift
     - In a scan-inserted netlist every register is on a chain, every chain
       runs from its scan input to its scan output within one clock domain
       with its enables from scan_en, and each shifts random patterns at 40 ns
       with test_mode and scan_en at 1, one clock at a time.
     - a netlist with one scan input cut
   * - clock_slew
     - Every pin of a clock network meets the clock-path max transition of
       its mode's SDC at the slow and fast corners, each corner on its own
       extraction.
     - an example clock tree against a tight limit, against 150 ps with its
       slow capacitance scaled by 4, and with a fast SPEF that is missing or
       lacks the clock nets
   * - tm2_spacing
     - No two TopMetal2 lines in a GDS break TM2.bR (5 um where one is wider
       than 5 um over a parallel run above 50 um), shapes of every level
       merged.
     - two lines 3 um apart over 60 um

The testbench simulates in two states, so xprop_reset carries the X checks on
the control outputs. Both mode SDC files state the 150 ps bound that the
clock trees are built to (``set_max_transition -clock_path``), so clock_slew
measures every clock pin in each mode at the slow and fast corners.
Sign-off's electrical check does not show that bound: on the layout of
4dce339 it passed, while clock_slew read 165.8 ps at slow on sign-off's own
slow extraction (runs, "First release run: 35d06a4"), so clock_slew is the
only check of it. Before that bound was stated, clock_slew reported NO LIMIT
for each mode and passed having measured nothing.

Each corner is timed on its own extraction. The slow corner reads the ECO
stage's maximum RC extraction (``6_final_slow.spef``) and the fast corner its
minimum RC one (``6_final_fast.spef``). A corner whose SPEF is missing, or
holds no parasitics for a clock net, fails the check. ``CHECK_SPEF_SLOW`` and
``CHECK_SPEF_FAST`` on the make command line point the check at other
extractions, such as sign-off's. On the layout of release 1.1 (7c7158e) the
slowest clock pin is at 130.6 ps at slow and 81.2 ps at fast, on the ECO
stage's extraction and on sign-off's alike. The nominal extraction, which the
check read at both corners before, gives 119.4 ps at slow.

The same script runs the generator of the clock balancing's wire
corrections (``scripts/flow/clock_wire_fit.py``) on one net, whose class row
it must write, and on an extraction that names another net or holds a word
for a capacitance, where it must stop. It then balances a small tree named
and ruled as the flow builds it (``tests/cases/checks/clock_wire_example.tcl``)
with copies of ``flow/clock_balance.tcl`` and ``flow/clock_wire.tcl``. Beside
a complete table the balancing must run to its end (FLW-0987), and each of
these tables must stop the session:

==========================================================  ========
Table                                                       Message
==========================================================  ========
none                                                        FLW-0976
a word for a value                                          FLW-0977
rows that name clock sinks (per-sink offsets)               FLW-0978
no row for the class of a tree net (the tap of the trunk)   FLW-0979
==========================================================  ========

Sign-off checks
---------------

The sign-off command makes these checks on the block, by group. Function has
design, bench, coverage, mutants and gatesim. Logic has size, equiv, rtl,
structure, crossings and frozen. Layout has placement, macros, grid, routing,
antenna, power and ir, and the decks are drc and lvs. Timing has corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions, and the
project group has lock, rebuilt, levels, goals, faults and record.

Known weaknesses
----------------

* In ``test=resets`` a reg_ack within the first five clk_reg edges after
  rst_core_n falls is accepted, as the interface allows for an acknowledge
  already on its way, so a stale acknowledge in that window goes unnoticed.
* After the FIFO overflow in ``test=overflow`` only the bytes decoded before
  the frame's last bank are compared, because the model does not drop pairs.
* The step at which a W1C and a FIFO_OVF event meet is found from reg_irq with
  clk_core stopped. This assumes that a clear and an event take the same path
  from STATUS to reg_irq.
* The unknown-value checks on the mac and reg outputs have no effect under
  Verilator, which simulates two states.

AFE_CFG.IQ_SWAP
---------------

The testbench's AFE source can exchange the I and Q lines of the board
(afe_i and afe_q). The register is checked at the end of ``test=regs``,
whose watchdog is 2 ms for these steps, and in every ``test=resets`` run.
Both sign-off configurations run the bench, so the steps run at the periods
of each grade.

* With the other read-write registers, AFE_CFG reads 0 after reset, and a
  write of 0xFFFF reads back 0x0001. Address 0x0D is not among the unlisted
  addresses.
* IQ_SWAP is set while ramp chips arrive. Every capture ring word must be
  whole in one orientation, and the orientation must change once, no earlier
  than the chips that the FIFO can still hold at the request and no later
  than the first chip completed after reg_ack (Oban-EQRX interface
  description, section Requests that meet).
* The exchanged input holds no frame while IQ_SWAP is clear. No MAC byte
  leaves, FRAMES does not move and STATUS stays clear, so the bit is seen to
  act.
* With IQ_SWAP set before the other registers, the frame of the exchanged
  input decodes as the model's, and CTRL written whole during the frame
  leaves the bit set and every byte correct. Ring words of the same stream
  must equal the unexchanged stimulus, and between them they hold each of
  the 32 bits at 0 and at 1, each bit differing from its exchanged partner.
  The same frame traced, with CTRL cleared and set again during it, compares
  every equalizer output and the taps with the model.
* IQ_SWAP cleared in the payload of the first frame of the two_frames case
  still ends that frame with FRAME_BYTES bytes and mac_last on the last
  alone, and no later frame of the exchanged input is found. The values of
  those bytes are not defined. Set in the payload of the first frame, the bit
  leaves that frame unfound and the frames after it whole, with
  STATUS.SFD_TIMEOUT from the pilot periods without an SFD.
* In ``test=resets`` IQ_SWAP is set before each reset alone and all
  together. It must read cleared only after rst_core_n, and it is read and
  written in the first clk_reg cycle after each release. rst_core_n asserted
  in test mode with clk_core stopped, in the payload of a frame that comes
  through the exchanged lines, must clear it as well.

Eighteen mutants of this logic are faults of the 133 MHz sign-off
configuration (``tests/faults``): the exchange stuck, inverted, partial or
driven by another bit, and the register's write, decode, read-back and
reset. Each must turn a bench run from pass to fail. Two more are not seen
at the ports, so two unit testbenches (``make unit-tests``, in
``tests/units``) catch them. The first drives afe_fifo alone and toggles
iq_swap in every phase around a read-out. chip_data must hold between
read-outs, and each chip must be exchanged as iq_swap stood at its
read-out, so exchange multiplexers behind the register fail it. The second
reads every address that the register table leaves out, with AFE_CFG at 0
and at 1, and expects 0, so a read-back alias of AFE_CFG fails it. The
sign-off run with ``--only faults`` gave 20 of 20 faults caught.

A third unit testbench covers ``prefix_add``, the carry-lookahead adder of
the equalizer's group sums. It compares the sum with ``+`` on every pair of
an 8-bit instance, and at 27 bits on a carry from each bit into each higher
bit and on 400,000 random pairs. The bench reaches the adder only through
the filter's output, so a wrong carry that rarely occurs would otherwise
show only as a mismatch in some frames.

Results to date
---------------

The FIFO overflow checks first failed ``test=overflow``: STATUS.FIFO_OVF
stayed clear after 2 or 4 pairs were dropped with clk_core stopped, because
each drop flipped a toggle into clk_core and two flips cancelled. The
overflow toggle now waits for the core side's acknowledge (specification,
section Clocks), and with that RTL all twelve runs pass (``signoff run
signoff/eqrx.toml -j 6 --only design,bench``, 17 of 17 items). The whole
sign-off runs of the closure build (runs, "Closure build"), of release 1.0
(runs, "Release 1.0") and of release 1.1 (runs, "Release 1.1") ran coverage
and mutants on that RTL with the same draw and the same results, and all
pass, with 27 of 30 and 18 of 20 mutants caught. The present RTL, which
carries the receive mends, has a draw of its own. With the bench as it
stands, ``signoff run signoff/eqrx.toml --only
design,bench,coverage,mutants -j 3`` gives:

=======================  ======================  =====
Item                     Result                  Bar
=======================  ======================  =====
coverage, lines          99.0% (1,693 of 1,710)  90%
coverage, branches       98.3% (653 of 664)      90%
mutants, all modules     27 of 30 caught (90%)   85%
mutants, control logic   16 of 20 caught (80%)   70%
=======================  ======================  =====

The survivors of this draw are five of the older ones below (the tap sample
and output FIFO slot that are never reset, the AFE reset synchronizer's
first stage stuck at 1, the record write ignored in byte_ready and the AFE
FIFO accept without core_up) and two that are new to the present RTL: the
capture unit's third pending frame end overwritten by the fourth, and bit
13 of the FRAMES counter held at 0. A third new one, the Viterbi decoder
taking an abort marker as a symbol, is caught by the abort after 511
trellis steps in ``test=abrupt_end``.

Each survivor was applied by hand to a copy of the RTL and traced with
probes in the twelve runs. Only the abort marker taken as a symbol is
caught by a check that follows from the specification and fits the bench's
time:

==================================  =========================================
Survivor                            Reason no port check catches it, or the
                                    check that does
==================================  =========================================
equalizer tap sample never reset    the coefficient it multiplies is reset to
                                    zero and loaded on the same clock, so the
                                    first product is zero
output FIFO slot never reset        a slot reaches mac_data only after it has
                                    been written
AFE reset synchronizer first stage  the first sample after an AFE release
stuck at 1                          moves from the fifth to the fourth
                                    clk_afe edge, inside the 3 to 6 edges
                                    that the interface allows
Viterbi write stuck at 1 for the    rewrites the top of a pending job only on
pending job's top                   steps that queue no job that reads it
output FIFO record write ignored    no byte is offered while a trace record
in byte_ready                       is written (about 6 cycles apart at best)
AFE FIFO accept without core_up     differs only on the clk_afe edge after a
                                    core reset starts, while the FIFO words
                                    are still held in reset for at least
                                    100 ns
capture unit writes a new frame     the fourth end is written only while
end into entry 2 whatever the       three are pending, and the oldest of them
count                               and the fourth lie within the 512 stored
                                    chips, while three frames take at least
                                    552 (184 chips each)
FRAMES counter bit 13 held at 0     differs from the 8,192nd completed frame
                                    on, at least 5.1 million core cycles
                                    (628 for each frame, 38.6 ms at
                                    133 MHz), which is minutes of simulation
                                    against the 40 s of all runs
Viterbi decoder takes an abort      caught by ``test=abrupt_end``: after 511
marker as a symbol                  steps the marker adds step 511 from the
                                    held symbol, the second block fills, and
                                    32 bytes lead the terminating byte
==================================  =========================================

The draw of the frozen RTL (clean build of 651015d) added a seventh: the
front sequencer's reset register output held at 1. In functional mode the
AFE clear that a core reset raises inside the FIFO returns the front
sequencer to SEARCH anyway, so the bench could not see it. ``test=resets``
now also asserts rst_core_n with clk_core stopped in test mode and releases
it without the synchronizers, as the specification's Resets section allows;
STATUS and STATE must then read their reset values. With rx_front's reset
tied high the four resets runs fail on that check (STATUS reads 0x0020) and
the real design passes all 17 bench items.

Of the first six, the third is the only one visible at a port. A narrower
window for the AFE release alone (5 to 6 edges) in the interface would
expose it. The others were not proved equivalent: a SymbiYosys run on the
output FIFO did not converge, so they rest on the reasoning above and on the
probes.

The FRAMES survivor is visible in the register, but only after 8,192
frames. The capture unit's survivor becomes visible with preambles of
CONFIRM + 1 periods, shorter than the specification allows. In a train of
152-chip frames at CONFIRM 1 and LAG 509, with the ring filled to LAG before
the first frame, four ends are pending at once, the third frame gets no pad
chips, and the trace records of its last two chips differ from the model's
while its decoded bytes do not. In the twelve runs at most three ends are
pending.

In the closure build and in releases 1.0 and 1.1 all twelve runs pass on
the synthesized and on the final netlist (gatesim, 24 of 24 items), and the
final netlist is equivalent to the synthesized one with scan_en at 0. In
the release runs of the sign-off command, which shared the machine with
another sign-off run, the RTL check left 71 (release 1.0) and 67 (release
1.1 and its earlier cut) of 25,151 compare points (sums inside the
equalizer's tap groups) to 20,000 random cycles, and so did the sign-off
run of ``make signoff`` of release 1.1 (67 points), so those runs' checks
are not a full proof. The sign-off runs of ``make signoff`` of release 1.0
and of the earlier cut of release 1.1, and that of the closure build,
proved every point. In release 1.2 the runs of ``make signoff`` and the
release runs alike left 63 of 25,151 points of the base and 69 of 25,154 of
the change to random cycles. In release 1.3 the layout build t26 left 588 of
25,244 points, the filter products of the taps among them, and the
recorded run of the release layout left the same 588 points at both grades (runs, "Release 1.3").
The derivative in the 2:1 outline runs the same bench at the 150 MHz
grade (``signoff/eqrx_2to1_150.toml``), and its recorded run left the same
588 points to random cycles, with gatesim passing 24 of 24 items on its
final netlist and mutants catching 27 of 30 and 18 of 20 (runs, "Release
1.4").
On the release layout gatesim passed 24 of 24 items at 150 MHz and 24 of 24
at 133 MHz, and the clock-slew check reads 127.6 ps at slow and 78.8 ps at
fast on the ECO stage's extraction.
