Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again against a second set of cases. Each row
gives the failing case as it stood in the plan, its severity, the fix now in the
specification, and the testbench run (``test=NAME``) or flow run that covers
it. Rows R1 to R5 came from the second set of cases, rows S1 to S5 from
writing the specification, and row S6 from the first routed layout. Rows E1
to E5 came from the review of the plan for spare cells and the metal-only
change AFE_CFG.IQ_SWAP, and rows C1 to C4 from the review of the layout of
release 1.1. Rows F1 to F5 came from the review of the plan for the 150 MHz
grade, and rows G1 to G3 from the review of the layout of release 1.2.
Rows H1 to H3 came from the review of the plan for the derivative in a 2:1
outline, and rows J1 to J6 from the review of release 1.3. Rows K1 to K4 are
defects of release 1.4 that lost data with inputs the documents allow, and
rows M1 to M6 came from the review of their mends.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With clk_afe assumed locked to half of clk_core, a 16-entry FIFO drained
       every four cycles overflows after about 80,000 chips with the AFE 100 ppm
       fast, and a slow AFE or a gap in afe_valid underflows it without notice.
     - serious
     - Chip-rate stages act only in slots that carry a chip. The capture ring
       is the elastic store, read when LAG chips are stored and re-centred
       between frames. A ring overflow aborts the frame with STATUS.RING_OVF.
       The longest frame for a given offset and the pairing across gaps are
       specified.
     - ``test=offset`` (0.1% fast and slow, gaps of one and two pairs and of
       one sample), ``test=overflow``
   * - DR2
     - Separate resets split the FIFO pointer pair. A core reset alone at
       write 27, read 20 leaves a difference that neither flag decodes, and an
       AFE reset during a Gray increment lets the core read a mixed value.
     - serious
     - Both FIFO sides are cleared by either reset and released by their own
       synchronizers. The writer waits until it sees the reader out of reset.
       The register-port handshake follows the same rule.
     - ``test=resets`` (each reset alone and together at 100 ns, swept over
       every cycle of a pointer increment and its synchronization, an access
       in the first cycle after each reset)
   * - DR3
     - One sequencer for two streams LAG chips apart either resumed the search
       about 1,780 chips late or started DATA 224 chips early, and a preamble
       without SFD held TRAIN for good.
     - serious
     - A front sequencer on the live chips queues descriptors (two entries)
       for a back sequencer on the equalizer's chips, with a timeout that
       cancels a descriptor.
     - ``test=two_frames``
   * - DR4
     - With mac_ready low for 100 us the output FIFO and the reversal buffer
       fill, the traceback stalls and the writer overwrites an undecoded bank.
     - serious
     - The decoder never stalls. The tolerated mac_ready-low time is derived
       in the interface description. Past it the frame is dropped with
       STATUS.OUT_OVR and ends with a terminating byte.
     - ``test=mac_stall``
   * - DR5
     - scan_en was held constant in both modes, so its tree to every scan
       enable and clock-gate test enable was never timed or repaired.
     - serious
     - func holds scan_en at 0. shift holds only test_mode at 1 and gives
       scan_en a 10 ns input delay, in sign-off and in the flow.
     - sign-off timing in shift at both corners, ``--early`` constrained check
   * - DR6
     - Two 784.48 um survivor banks side by side need 1,569 um, more than the
       east band had.
     - serious
     - Region edges follow the macro lengths. Survivor pairs run from the
       east core edge, the capture banks sit on the north edge over the
       equalizer.
     - floorplan check and sign-off macros check
   * - DR7
     - The equalizer and carrier loop in a region of 0.54 mm2 start at 67% and
       end near 90% after scan, tree and repair, hidden by the 52% average.
     - serious
     - Each region is sized from its own synthesized area, the equalizer
       region at no more than about 55% at placement. The carrier loop and
       the despreader have a region of their own in the channel between the
       survivor banks, so the west end and the equalizer region start at
       52.4% and reach 54.9% and 55.3% after timing repair.
     - per-region density at placement, global route without overflow
       (runs, "Closure build"); the tree's hold repair then lifts four
       regions above 60%
   * - DR8
     - A trunk fed from the east edge puts the MAC link registers about 0.8 ns
       before the mean clock arrival, over the 500 ps port-skew limit.
     - serious
     - The trunk runs from the east pin along the channel, and every branch
       that taps it early, the port branch included, is delayed by measured
       pad stages to the latest branch (``flow/clock_balance.tcl``). The
       port registers then sit within the spread of the whole tree.
     - sign-off clocks check at every corner, and the insertion, spread and
       port-register figures per corner in runs, "Designed clock tree"
   * - DR9
     - Taps updated inside a chip's four filter reads could mix old and new
       taps within one output.
     - minor
     - Each tap is copied to a holding register once per chip, and the filter
       reads the copy.
     - ``test=trace`` (every equalizer output against the bit-true model)
   * - R1
     - An AFE reset alone cleared the FIFO read side asynchronously inside a
       running clk_core, so ring pointer bits and the SRAM write enable could
       sample different values.
     - serious
     - Another domain's reset is synchronized and applied as a synchronous
       clear. Gray pointers and handshake toggles cross in three stages, one
       more than the clear.
     - ``test=resets``
   * - R2
     - A descriptor queued at the SFD came after the reader had passed the
       first confirmed period, and one queued at confirmation left the back
       sequencer in TRAIN after a false confirmation.
     - serious
     - The start is queued at confirmation, followed by the SFD address and
       length or by a cancel, which frees the entry.
     - ``test=two_frames`` (preamble without SFD, then a good frame)
   * - R3
     - The preamble detector took one chip per four-cycle slot, so with a fast
       AFE the FIFO overflowed after about 160,000 chips with no gap to recover.
     - serious
     - Capture and the detector accept chips two cycles apart. Four-cycle
       slots apply only on the ring's read side.
     - ``test=offset`` (0.1% fast)
   * - R4
     - The last LAG chips of a frame stayed in the ring when samples stopped
       after it, so the frame never completed.
     - serious
     - Once a frame's last chip is stored, the reader reads through to it, and
       DC pad chips complete the equalizer's last outputs.
     - ``test=abrupt_end``
   * - R5
     - A frame aborted by a ring overflow had no defined end on the MAC link.
     - serious
     - Every frame aborted after it entered DATA ends with one byte 0x00 with
       mac_last and mac_error, and one FIFO entry is kept free for it.
     - ``test=overflow``, ``test=abrupt_end``
   * - S1
     - The equalizer's output refers to the chip at its centre tap, DC chips
       behind the newest, so pilots matched to the newest chip train a wrong
       delay.
     - serious
     - Every output is tagged with the chip that entered the delay line DC
       chips earlier.
     - ``test=trace``
   * - S2
     - Nine-bit ring addresses recur every 512 chips, so a start address
       cannot tell whether the reader has already passed it.
     - minor
     - Chips carry 16-bit sequence numbers compared modulo 2^16. A late
       descriptor is dropped with STATUS.LAG_LATE.
     - ``test=regs`` (LAG 16 gives LAG_LATE)
   * - S3
     - With a high fill two frames can end before the reader reaches the first
       end, so one pending end is not enough.
     - minor
     - The capture unit keeps two pending frame ends.
     - ``test=two_frames``
   * - S4
     - An abort reaches the decoder while symbols of the frame are still in the
       loop pipeline, which could start a new frame with them.
     - minor
     - Chips carry a frame identifier, and the decoder drops the aborted
       frame's symbols by it.
     - ``test=overflow``
   * - S5
     - Mid-frame writes of the loop gains or of FRAME_BYTES could change a
       frame while it is received.
     - minor
     - Each frame takes its own copy of the settings at its SFD or its first
       TRAIN chip.
     - ``test=trace`` (LOOP, REF_AMP, SOFT_SHIFT and CTRL.TRACE) and
       ``test=abrupt_end`` (FRAME_BYTES)
   * - S6
     - The synchronized core reset fanned out to every clk_core register from
       one flip-flop, so its release crossed the strip through a 2 mm buffer
       tree in one cycle (-1.01 ns of recovery slack in the flow's report of
       the first routed layout).
     - minor
     - Each unit takes the core reset from a register of its own, so every
       release tree is local and all units leave reset on the same edge.
     - ``test=resets``, and the recovery paths in the sign-off slack check
   * - E1
     - Exchange multiplexers after chip_data would sit on the preamble
       detector's sums, a path with +0.293 ns at sign-off. A multiplexer
       costs 0.30 to 0.48 ns at slow, and a select that crosses 3 mm to a
       fanout of 32 arrives about 2.2 ns after the clock, so the path would
       miss by 1.5 to 2 ns.
     - serious
     - The multiplexers stand in front of chip_data's D pins, after the FIFO's
       read multiplexer, under the FIFO-word crossing bound. The select has a
       whole clk_core cycle, and a write acts from the next chip read out of
       the FIFO.
     - Sign-off timing of the change's layout at slow (the crossing bound and
       the select path in the run record), and ``test=regs`` of the change's
       bench (the bit written between frames and in mid-frame)
   * - E2
     - At 1% spare area with one cell of each kind a group, the west region
       holds about 12 MUX2, so the change would take 20 from the equalizer
       region, and size-1 drivers would see about 0.33 pF of detour wire,
       over the 0.3 pF limit, with no base layer to repair it.
     - serious
     - Every group holds six MUX2 and the hold delay cell. A trial mapping of
       the change onto the base's placed spares estimates every changed net's
       length, capacitance and transition before the base is frozen.
     - ``scripts/eco/trial_map.tcl`` (its table in the run record), and
       sign-off's slew and capacitance checks on the change's layout
   * - E3
     - A plain detailed route on a routed database moves neighbouring wires
       and clock trunks, while the frozen check judges only cells, places and
       the tree's sinks. With hold at +0.037 ns and no delay cell to add, a
       moved trunk could open a hold miss that only sign-off sees.
     - serious
     - The changed nets are routed in a session that holds every other net as
       special wiring and are copied into the base. An own check compares
       every net's wiring with the base. The groups carry spare delay cells,
       and hold in the base is repaired back to 0.05 ns.
     - ``scripts/checks/eco_wiring.py`` (it failed on a change routed by a
       plain detailed route, which moved five other nets and a clock trunk),
       and sign-off hold at fast on the change's layout
   * - E4
     - Spare flip-flops with RESET_B tied high keep their power-up value
       through rst_core_n, so a flip-flop taken for IQ_SWAP would decode the
       first frame exchanged in gate simulation from a random start, and
       equivalence would fail on resets.
     - minor
     - Spare flip-flops take the reset of their nearest ungated clk_core
       register in the base. The change keeps the reset of the one it takes
       when buffers join it to the register file's reset, and moves it onto
       that net otherwise; it stops on any net over the fanout limit of 8
       (moving it had loaded the register file's reset net with nine).
     - Equivalence of the change's netlist, and its bench on that netlist from
       random starts (gatesim)
   * - E5
     - IQ_SWAP in CTRL bit 2 would be cleared by a driver that writes CTRL =
       0x0003 to arm the trace in mid-frame, as the interface allows, and the
       rest of the frame would decode wrong with mac_error low.
     - minor
     - IQ_SWAP is the only bit of a register of its own, AFE_CFG at 0x0D.
     - ``test=regs`` of the change's bench (CTRL written during an exchanged
       frame, every byte correct, AFE_CFG still 1)
   * - C1
     - The clock balance of release 1.1 rested on 7,857 per-sink offsets
       measured on one layout (f2346be), and nothing checked that the table
       belonged to the placement being built, which the spares move.
     - serious
     - The estimate is corrected by values for each class of clock net
       (kind, width rule and region), fitted on release 1.1 and checked on
       f2346be. A per-sink table, a missing or unparsed table and a net of a
       class the table lacks stop the clock tree stage.
     - Checks selftest (the old table stops it, FLW-0978), and the clk_core
       spread at slow on sign-off's extraction of release 1.2
   * - C2
     - The own clock-slew check read the ECO stage's nominal extraction at
       both corners (119.4 ps at slow where sign-off's slow extraction reads
       130.6 ps).
     - minor
     - The check reads each corner's own extraction in each mode and fails
       above 150 ps, on a missing file and on a clock driver without
       parasitics.
     - Checks selftest (a slow file scaled to 231.7 ps fails), and ``make
       check-clock-slew`` on the final layout
   * - C3
     - Size-1 gates drove long data nets within the kit's 2.51 ns limit: on
       the worst setup path of release 1.1 an sg13g2_nand3_1 drove 0.12 pF
       at 1.57 ns, and the endpoint's setup time grew to 0.66 ns.
     - minor
     - The ECO stage holds data nets to 1.0 ns on the extraction: every data
       driver over 0.8 ns (the bound less the slew margin) gets one buffer
       beside it, the smallest that meets 0.8 ns, since the worst drivers
       (sg13g2_nand3_1, sg13g2_o21ai_1) come in one size only. A bound on the
       placement estimate added 776 buffers and filled the decoder region past
       60%, so it was not kept.
     - The worst data-net transitions at slow before and after, in the run
       record of release 1.2
   * - C4
     - Hold at fast was +0.037 ns at u_survivor/u_bank3 A_ADDR[3], under the
       ECO stage's 0.05 ns margin, because its repair read the survivor
       address net on a placement estimate left behind by a trial that it
       took back (48 fF against 26 fF extracted).
     - serious
     - After each repair the ECO stage reads the round's extraction again for
       every net whose pins are as extracted, keeps the fast corner's wires
       unscaled, puts a delay cell beside any endpoint still under the margin,
       and counts hold as met only at its margin.
     - Sign-off hold at fast on the base of release 1.2
   * - F1
     - The plan offered tap-update cycles 10 and 11, and stages outside the
       loops in the filter. The recursion closes in exactly 16 cycles, so a
       stage there moves the first use of an update from y(n+4) to y(n+5),
       and the model, the bench's trace and tap checks and the RTL assertion
       on the tap write before the copy all differ.
     - serious
     - Neither loop takes a register stage. Paths inside the recursions are
       shortened within their cycles, and stages are added only outside both
       loops, where the function allows.
     - Trace and tap comparisons with the model at both grades
       (``test=trace``), the loop-latency and tap-before-copy assertions,
       the loop latencies in the README's table
   * - F2
     - A traceback at two cycles per read lowers the stall limit from 7,783
       to about 7,271 cycles, and the bench stalls mac_ready for exactly
       7,783 cycles across a bank boundary and a frame end.
     - serious
     - The traceback keeps one read per cycle and its pass its cycle count.
       The interface gives the limit in cycles and in microseconds at each
       grade.
     - ``test=mac_stall`` at both grades
   * - F3
     - The outline is fixed, and release 1.2 fills the core to 59.6% with
       the decoder region at 59.1%, against 60% per region and 62% for the
       core. Added registers, repair at 6.666 ns and hold cells all land in
       full regions.
     - serious
     - The trial reports each region's added area against those limits, RTL
       fixes are chosen within it, and the parts outside the loops move
       where a region would pass 60%.
     - The region tables of the trial and of the final layout in the run
       record of release 1.3, the floorplan check on the final layout
   * - F4
     - The plan counted clock insertion inside the MAC output budget and
       proposed an early clock branch for the port registers. Sign-off counts
       port budgets from the mean arrival of clk_core, so the early branch
       gains nothing and costs margin against the bound on port registers.
     - serious
     - The MAC ports are budgeted from the mean arrival, and the port
       registers stay on the balanced branch.
     - Sign-off timing and clocks at both grades
   * - F5
     - Only the sign-off configuration got 150 MHz constraints, so the flow
       would synthesize at 7,500 ps and repair against 7.5 ns. Editing the
       shared clock file instead would break the 133 MHz grade.
     - serious
     - The flow synthesizes at 6,666 ps and repairs against the 150 MHz
       clocks (``constraints/repair/eqrx.sdc``). Each grade has its own
       functional SDC, and the periods of both are in
       ``constraints/grades.tcl``.
     - The flow's settings, and both sign-off runs on the one layout
   * - G1
     - The ECO stage's test for being met never held, so it always ran its
       three rounds.
     - minor
     - The test prints each of its parts every round, and the part that
       stays unmet is mended at its cause.
     - The ECO stage's log of the release 1.3 layout
   * - G2
     - The clock balance's class corrections had been checked on one
       placement besides their fit.
     - minor
     - Their residuals are measured on the placement of release 1.3, and the
       table is fitted again if they exceed what the spread target allows.
     - The clock section of the run record of release 1.3
   * - G3
     - Hold at fast was +0.051 ns on its 0.05 ns floor.
     - minor
     - The ECO stage's hold repair reads the extraction of each round, and
       its margin is kept above the floor.
     - Sign-off hold at fast at both grades
   * - H1
     - The plan's survivor stack (banks 1 and 3 back to back between banks 0
       and 2 at the east edge) blocks Metal1 to Metal4 over 277.6 x 784.5 um
       under Metal5 supply straps every 10 um. The DOUT registers of one bit
       in banks 0 and 2 are then about 2,450 um apart by the route round the
       stack, so the 4:1 read select stands at least 1,220 um from one of
       them, against about 675 um on the strip.
     - serious
     - The arrangement is chosen by the survivor read distance, computed for
       each candidate in the floorplan notes. The stack is rejected. One
       capture bank stands on each long edge west of the survivor banks,
       which face each other in pairs (840 um), and the trial reports the
       survivor read first, per bank.
     - The trial's survivor read per bank beside the base's
       (``scripts/flow/survivor_read.tcl``; runs, "Release 1.4", Trial at
       150 MHz)
   * - H2
     - With the stack and the capture banks on the north edge, about
       1,616,000 um2 is left for the west, equalizer, carrier and decoder
       regions against 1,684,000 um2 on the strip, so they start near 53.9%
       and end over 60%. A channel of the stack is smaller than the decoder's
       room, and a decoder between the equalizer and carrier regions lies on
       both loops' crossings.
     - serious
     - Every region starts at 50%, the carrier region borders the equalizer
       region and the decoder region is in one piece. The floorplan notes
       give the room per region for each candidate.
     - The regions at the floorplan (FLW-0920), check-floorplan at global
       placement and check-floorplan-final on the final layout
   * - H3
     - Release 1.3 is taped out and its spares serve later metal-only
       changes. Refitting the clock wire table that the base also reads, or
       rebuilding and signing off the base again, gives a base that passes
       sign-off but no longer matches the masks.
     - serious
     - Each layout has its own settings and clock wire table
       (``flow/layouts/``). The base built from main must equal release
       1.3's layout, and a script change that would move it is confined to
       the derivative's settings.
     - The base built from main compared with release 1.3's databases by
       checksum (runs, "Release 1.4", The base unchanged)
   * - J1
     - The hand-off constraints sourced the sign-off command's helper by its
       absolute path, so chip integration could not read them.
     - serious
     - ``make handoff`` writes, for each layout and grade, constraints with
       the port delays as numbers from the layout's mean clock arrival at
       each corner, reading no other file.
     - check-handoff-sdc on both layouts, and its self test on an altered
       file
   * - J2
     - ``make -n signoff`` ran the sign-off, because its recipe line also
       called make.
     - minor
     - The verdicts wait in a status file, and the line that calls make for
       the checks holds nothing else.
     - ``make -n signoff`` prints the commands only
   * - J3
     - runs/signoff.csv kept the rows of eqrx_iq_swap, a configuration that
       had left main.
     - minor
     - The rows are removed. Release 1.2's commit keeps them.
     - ``signoff run --release`` of each configuration reads its own rows
   * - J4
     - The comparison of the timing model with the layout for mac_valid was
       not repeated on release 1.3's layout.
     - minor
     - It is repeated on both layouts.
     - The integration notes, What was not checked, and Derivative in a
       2:1 outline
   * - J5
     - The release run's DRC took 502 and 655 s against about 4,600 s in the
       recorded run, with no reason given.
     - minor
     - The two runs' own logs are compared.
     - runs, "Release 1.3", DRC run time
   * - J6
     - The sky130 reference was not synthesized with the IHP flow's
       multiplier mapping (``-booth``).
     - minor
     - The reference takes the IHP flow's synthesis settings where the
       platform allows.
     - runs, "sky130hd reference"
   * - K1
     - A 35-byte frame and four 1-byte frames at CONFIRM 1 with no gap, LAG
       256: the third frame is confirmed while the back sequencer still works
       on the first and the second is queued, and the queue of two drops it
       with STATUS.LAG_LATE.
     - serious
     - The descriptor queue and the capture unit's list of frame ends hold
       four frames, as many as 512 chips of ring can hold with the shortest
       frame.
     - ``test=two_frames`` (case queue, at LAG 256 and 511)
   * - K2
     - A 64-byte frame followed by three 40-byte frames, mac_ready low for
       7,783 cycles: short frames took a whole bank each, so the third
       entered a bank that the first frame's final traceback still needed,
       and was dropped with STATUS.OUT_OVR.
     - serious
     - The survivor ring is packed by step, with a free pointer and a job
       queue of 16, and the stall limit is derived again.
     - ``test=mac_stall`` (case stall_end)
   * - K3
     - Back-to-back frames at the nominal or a slow AFE clock: every frame's
       pad chips raised the fill by four, re-centring never acted in a train,
       and the ring overflowed after some tens of frames (one frame at LAG
       511).
     - serious
     - Between frames the reader skips the chips that no frame needs, bounded
       by LAG and by LEAD_CHIPS before the next start, in any cycle.
     - ``test=offset`` (case full_lag, at the nominal clock and 50 ppm slow)
   * - K4
     - A host that drops reg_req one edge after reg_ack started a second
       access with the old address and data, and every read answered the
       access before it.
     - serious
     - The port ignores reg_req in the cycle of reg_ack and in the cycle
       after it.
     - ``test=regs`` (a host in reg_host's late_drop mode)
   * - M1
     - While the fill stands above LAG (a fast AFE's carried excess, or LAG
       lowered), the reader skips each gap, so one-byte frames bring a job
       every 628 cycles, not 736, and a stall of 10,220 cycles overran the
       job queue.
     - serious
     - The stall limit is 8,600 cycles, derived with the 628-cycle spacing.
     - ``test=mac_stall`` (case stall_jobs at 10,220 cycles with the fill at
       LAG; the 8,600-cycle bound with the fill above LAG is not run)
   * - M2
     - At LAG 511 the fill can stand two chips above LAG before a read,
       because the FIFO's pointer crossing moves each arrival by a cycle, and
       a nominal AFE clock overflowed the ring.
     - serious
     - A LAG above 509 acts as 509.
     - No bench run: the bench's clocks drift too little within a frame to
       show the crossing's spread
   * - M3
     - The specification stopped a traceback in progress at an abort, while
       the job queue lets earlier frames' passes complete.
     - minor
     - A termination is queued behind the jobs already queued, which
       complete.
     - The specification, Aborted frames
   * - M4
     - Whether a cancelled or aborted descriptor keeps its queue entry was not
       stated.
     - minor
     - It leaves the queue at once.
     - The specification, Front sequencer
   * - M5
     - The shared count of terminating bytes had no stated bound.
     - minor
     - It stops at 255, and further overrun frames end without a
       terminating byte.
     - The specification, Output flow control
   * - M6
     - The job in progress was not said to have left the queue, and the train
       headroom's LAG bound read 484 for 485.
     - minor
     - Both are stated.
     - The interface description, MAC link, and the specification, Elastic
       ring
