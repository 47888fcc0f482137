Release 1.3: the 150 MHz grade on one layout
=============================================

Release 1.3 closes one layout at 150 MHz and signs it off in two grades,
eqrx at 133 MHz and eqrx_150 at 150 MHz. AFE_CFG.IQ_SWAP is part of the
base's RTL. The flow synthesizes at 6,666 ps and repairs against the
150 MHz clocks (``constraints/repair/eqrx.sdc``).

Trial at 150 MHz
~~~~~~~~~~~~~~~~

The trial build (t21) is the flow of 8df1620 through the placement stage,
with scan flops, clock gates, spares, OCV and uncertainty in, timed at slow
on the placement estimate with ideal clocks and the functional constraints
of the 150 MHz grade (``scripts/flow/slack_paths.tcl``, then
``scripts/flow/slack_classes.py``). Synthesis at 6,666 ps gave 61,926 cells
and 1,379,682 um2 with the SRAMs, against 61,642 cells and 1,376,392 um2 at
7,500 ps (release 1.2).

The placement stage's setup repair ended with::

    final |  62 |  146 |  190 |  0 |  96 | +0.1% | -0.712 | -15.7 | -2.9 | 9 | u_equalizer/g_tap\[0\].u_tap/product\[13\]$_DFF_PN0_/D

Endpoints within 0.2 ns of failing, by path class, after the placement
stage (3_5_place_dp):

===================================  =========  =======  ==========
Class                                Endpoints  Failing  Worst (ns)
===================================  =========  =======  ==========
equalizer filter                     39         14       -0.964
carrier loop                         72         9        -0.082
preamble sums                        11         1        -0.016
equalizer update                     107        0        +0.001
FIFO read and other                  8          0        +0.020
survivor read and traceback select   12         0        +0.051
SRAM inputs                          3          0        +0.064
SRAM reads, ACS, crossings, MAC and  0          0        above +0.2
register ports, receive sequencers
===================================  =========  =======  ==========

By unit, 14 of the failing endpoints are in u_equalizer, 9 in
u_carrier_loop and 1 in u_preamble_detect. Every failing equalizer
endpoint is a filter product register of tap 0 or tap 1
(``product <= coef * sample``, one 16 by 8 bit product a cycle). The same
products of taps 2 to 7 meet. The worst path::

    u_equalizer/g_tap[0].u_tap/sample[1]$_DFF_PN0_/Q   (x 1,211 um)
    ... 11 gates of the multiplier                     (x 500 um)
    30 x sg13g2_buf_1 rebuffer8247 ... rebuffer8635    3.2 ns, all within 20 um
    u_equalizer/g_tap[0].u_tap/product[6]$_DFF_PN0_/D  (x 694 um)  slack -0.964

Two causes show in it. The repair strings single buffers (rebuffer*) in
chains on failing paths: 536 rebuffer cells in all, 270 of them feeding
only another rebuffer cell, where release 1.2's placement at 7.5 ns had 21
and none in a chain. And the placer spread tap 0 across the region: its
cells span x = 482 to 1,157 um and y = 129 to 775 um (5% to 95%), so the
sample register stands 700 um from the multiplier that it feeds. In release
1.2 the same tap spanned y = 215 to 401 um.

In a trial session on the same database (slow corner only), bypassing the
chains after each repair pass gave -0.478 ns and 5 failing endpoints, all
tap 0 and tap 1 products, so the spread is the remaining cause. No path
of the trial calls for an RTL change: the carrier loop, preamble sums,
traceback select, SRAM reads and ports are within 0.1 ns of meeting or
better, and the failing filter products are limited by placement.

A second trial build (t22) gave each tap a placement box of its own in the
south of the equalizer region (two groups of four, 297 by 232 um at 60%),
with the rest of the equalizer and the capture logic in the north. The taps
stayed within their boxes (tap 0 within x = 481 to 742 um and y = 11 to
220 um), but the placer spread each tap's cells evenly over its box, so
every net of a product path carried about 0.03 pF of wire, and the step
broadcast registers, the group sums and the taps' controls, which stay at
the equalizer's top level, were held in the north away from the taps that
they feed. The placement repair ended at -1.410 ns with 1,229 failing
endpoints (worst u_equalizer/g_broadcast[1].eps_a[8]), and after the stage
tap 6's product path read -4.815 ns over 40 gates. The boxes were taken
out again. The flow keeps the chain bypass (f1a889a), which
``flow/repair.tcl`` and ``flow/cts.tcl`` now run after each repair.

Bypassing every chain after the last pass is not safe: with the tap boxes,
chains spread along the taps' wires were repeaters, and without them the
last pass's -1.410 ns became -4.815 ns after the stage. The bypass now
takes only chains whose cells stand within a half perimeter of 50 um
(e3a8854). In the trial session that bypassed 57 of the 95 chained cells
and ended at -0.596 ns with 6 failing endpoints.

Timing-driven global placement (GPL_TIMING_DRIVEN = 1) was tried once on
the same netlist. It inflated the design by 20.5% during placement, and
its resizing left input nets of 0.57 pF and a worst path of -7.6 ns through
the reset tree (u_rx_back/frame_abort), so it was stopped and not used.

Area by region after the placement stage, against release 1.2's placement
(``scripts/flow/region_areas.py``; registers include clock gates, and no
hold cell exists yet at this stage):

===========  =========  =========  =========  ======  ======  ========
Region       Room       Registers  Repair     Spares  Fill    Release
             (um2)      (um2)      (um2)      (um2)   (%)     1.2 (%)
===========  =========  =========  =========  ======  ======  ========
west         376,668    125,818    9,270      2,889   56.0    55.3
equalizer    849,301    165,827    27,962     7,221   57.0    56.3
carrier      189,220    29,626     6,982      1,444   55.3    54.8
decoder      269,061    98,959     9,259      1,869   54.0    54.8
port         120,625    44,574     4,072      722     51.9    53.8
===========  =========  =========  =========  ======  ======  ========

The equalizer region gains 6,407 um2 (4,913 of it repair buffers) and the
west end 2,517 um2. The decoder and port regions lose registers to the
channel outside every region (66,766 um2 there). In release 1.2 the regions
gained 2 to 4 points between placement and the final layout.

Placement of the layout build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout build (t23) is a fresh clone of e3a8854 with an empty build
folder, ``make eco ECO_THREADS=8``. Its placement repair bypassed 96 and 102
chained cells in its two passes, and ended::

    final |  29 |  112 |  171 |  0 |  81 | +0.1% | -0.486 | -14.6 | -2.2 | 8 | u_carrier_loop/freq\[3\]$_DFF_PN0_/D

After the stage, at slow on the placement estimate with ideal clocks:

===================================  =========  =======  ==========
Class                                Endpoints  Failing  Worst (ns)
                                     (< +0.2)
===================================  =========  =======  ==========
carrier loop                         65         1        -0.539
equalizer filter                     30         6        -0.509
preamble sums                        11         1        -0.016
equalizer update                     101        0        +0.003
FIFO read and other                  8          0        +0.020
survivor read and traceback select   12         0        +0.051
SRAM inputs                          3          0        +0.064
===================================  =========  =======  ==========

Worst slack is -0.539 ns, 8.1% of the period, against about 5% asked of the
placement, with 8 failing endpoints and -2.16 ns of total negative slack.
The carrier loop's endpoint is u_carrier_loop/freq[3], from the KI shift
select local_ki[0] through the shift of the phase error, the 30-bit sum and
the saturation to 24 bits. On the first trial the same path had
-0.082 ns, so the two placements differ by 0.46 ns on it.

RTL and synthesis changes
~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes follow from the placement of t23 (65d4573).

The carrier loop's worst path ran from the KI shift select through the
shift of the phase error, the 30-bit frequency sum and the saturation, all
in cycle 4::

    -0.539  u_carrier_loop/local_ki[0]$_DFF_PN0_/Q -> u_carrier_loop/freq[3]$_DFF_PN0_/D

The shift is now taken with the phase error in cycle 3 and registered
(phase_step), so the sum starts from a register. No stage is added to the
loop, the correction still reaches chip n+2, and the values are those of
the model: the bench passed 17 of 17 items at both grades. On the
synthesized netlist without wires, the frequency cone's slack rose from
+1.498 to +2.165 ns, and the new register's own cone has +2.511 ns.

Every failing filter product of the second trial (the carrier change alone)
started at the sample's sign bit::

    -0.585  u_equalizer/g_tap[1].u_tap/sample[7]$_DFF_PN0_/Q -> u_equalizer/g_tap[1].u_tap/product[18]$_DFF_PN0_/D

Yosys maps a multiplication to an array of partial products by default, in
which the sign bit of the 8-bit sample drives every row. With
``SYNTH_OPERATIONS_ARGS = -booth`` the multipliers become radix-4 Booth rows,
where each sample bit feeds the digit encoders only. The product cone's
slack on the synthesized netlist changed from +2.236 to +2.069 ns, but the
design fell from 61,926 to 60,914 cells and from 1,379,682 to 1,361,403 um2
with the SRAMs, and the placed products met.

=========================================  ==========  =======  ==========
Placement stage, slow, ideal clocks        Worst (ns)  Failing  TNS (ns)
=========================================  ==========  =======  ==========
t23 (e3a8854)                              -0.539      8        -2.16
carrier change alone (trial)               -0.585      10       -3.14
carrier change and Booth rows (trial)      -0.339      10       -0.88
=========================================  ==========  =======  ==========

With both, the worst slack is 5.1% of the period, and the failing endpoints
are 7 filter products (worst -0.339 ns), 2 preamble sums (-0.267 ns) and
one update product (-0.007 ns); the carrier loop has +0.000 ns. Area by
region after the placement stage, against release 1.2's placement:

===========  =========  ======  ========  ===========================
Region       Room       Fill    Release   Gain (um2): registers, logic,
             (um2)      (%)     1.2 (%)   repair
===========  =========  ======  ========  ===========================
west         386,735    54.6    53.9      +64, +1,892, +827
equalizer    839,234    55.4    57.0      +171, -16,143, +2,665
carrier      194,308    54.8    53.4      +1,780, +615, +376
decoder      267,562    54.6    55.2      -729, -535, -156
port         120,592    52.2    53.9      -2,161, +76, +80
===========  =========  ======  ========  ===========================

The regions are sized from their members' area, so their rooms moved a
little. The carrier region gains the 30 phase_step registers. The layout
build t24 is a fresh clone of 65d4573.

Clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ================  ================
Stage (setup repair's last line, slow)     First trial t21   Layout build t23
=========================================  ================  ================
clock tree stage                           -0.590 ns, 21     -0.444 ns, 36
global route                               -1.092 ns, 106    -0.856 ns, 58
routed and extracted (ECO round 1)         -1.199 ns, 35     -0.835 ns, 12
hold at fast, routed and extracted         +0.049 ns         +0.047 ns
=========================================  ================  ================

Each entry gives the worst slack and the failing endpoints, at tap 0's or
tap 1's product register. Both builds were stopped in their ECO stage's
first round, once the RTL and synthesis changes above were made. The clock tree stage of t23 then
bypassed 149 chained cells within 50 um. Global routing had no overflow in
either build (28.9% of the resources used). The first trial's routed and
extracted layout read -1.199 ns at slow with 35 failing endpoints at the
start of the ECO stage, on tap 1's product register: the sample register's
clock arrived 2.03 ns after the edge and the product register's 1.80 ns, so
0.23 ns of the miss is skew between two leaves of one tap.

ECO stage corrections
~~~~~~~~~~~~~~~~~~~~~

The ECO stage's test for being met now prints each of its parts every round.
On the first trial's routed layout, round 1 read::

    eco round 1 met 0: setup slow 0, hold slow 1, setup fast 1, hold fast 0, slew violations 12,
      capacitance violations 1, fanout violations 3, drivers over 0.80 ns 486

The release 1.2 layout, whose stage ran its three rounds and a fourth
extraction, was read again with the same test (its final database and the
round 4 extraction at both corners). Setup, hold and the electrical checks
held there; four data drivers stayed over the repair's target of 0.8 ns::

    slow driver u_reg_file/u_loop/eco_slew_3_09071/X (sg13g2_buf_2) slew 0.827 fanout 3
    slow driver u_reg_file/u_ref_amp/eco_slew_3_19072/X (sg13g2_buf_2) slew 0.813 fanout 3
    slow driver u_reg_file/u_detect/eco_slew_3_29073/X (sg13g2_buf_2) slew 0.827 fanout 3
    slow driver fanout9078/X (sg13g2_buf_1) slew 1.007 fanout 8

Three are the stage's own buffers of round 3, just over the target that the
repair aims at (the 1.0 ns bound less the 20% slew margin) and well inside
the bound. The test judged the target, not the bound, so it could not hold.
The fourth is a size-1 fanout buffer that repair_design added after the
slow-driver repair of that round. The test now counts drivers over the
bound, and the slow-driver repair runs a second time after repair_design
(b3f2b1c). The stage's hold margin is 0.06 ns (748b7a5), 10 ps above
sign-off's floor, since the stage lands on its margin (release 1.2:
+0.051 ns on 0.05). The layout build t24 ran its ECO stage with both.

Layout build t24
~~~~~~~~~~~~~~~~

t24 is a fresh clone of 65d4573 with an empty build folder, ``make eco
ECO_THREADS=8``. Before its ECO stage began, the clone was brought to
b3f2b1c (hold margin 0.06 ns and the corrected met test), which changes no
input of the base stages. The stage then stopped in its first round with a
crash in OpenROAD::

    eco round 1 met 0: setup slow 0, hold slow 1, setup fast 1, hold fast 0, slew violations 0,
      capacitance violations 0, fanout violations 6, drivers over 1.00 ns 270
    Signal 11 received
     2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*)
     4# est::EstimateParasitics::estimateWireParasiticSteiner(...)

It came from the per-net estimate after the first chain bypass of the stage,
in a session that had read extractions and never estimated the whole
design. The ECO stage had found no chain on any earlier layout. The stage
now bypasses without that estimate, since the merged nets are routed and
extracted again in the same round. A trial session on t24's extraction
bypassed 17 chained cells without the crash (worst slack -0.30 ns before
and after, on u_equalizer/g_group[0].group_sum[23]). The clone was brought
to 1d8086d, whose change to ``flow/buffer_chains.tcl`` keeps the placement
and clock tree stages' calls as they were but is a prerequisite of those
stages. Their results were made newer than the flow's files by hand, in
their order, so that only the ECO stage ran again. A build of 1d8086d from
an empty folder was not run.

=========================================  ================
Stage (setup repair's last line, slow)     t24
=========================================  ================
placement stage, after the stage           -0.339 ns, 10
clock tree stage                           +0.049 ns, 5
global route                               -0.405 ns, 66
routed and extracted (ECO round 1)         -0.299 ns, 14
hold at fast, routed and extracted         +0.042 ns
=========================================  ================

The placement stage's timing and region areas of t24 equal those of the
trial with both changes, figure for figure, although its database differs
in checksum.

ECO stage of t24
~~~~~~~~~~~~~~~~

===========  =================  =================  ========  =========================
Round        Setup at slow      Hold at fast       Failing   Met test
             (extracted, ns)    (extracted, ns)              (parts not met)
===========  =================  =================  ========  =========================
1            -0.299             +0.042             14        setup slow, hold fast,
                                                             fanout 6, drivers 270
2            -0.161             +0.022             5         (4 open nets, not tested)
3            -0.231             +0.034             5         setup slow, hold fast
4 (final)    -0.337             +0.061             7         setup slow
===========  =================  =================  ========  =========================

Round 1 bypassed 17 chained cells, buffered 509 slow data drivers and 5 more
after repair_design, and added 3 hold cells. From round 3 on the
electrical part of the met test held (no slew, capacitance or fanout
violation, no data driver over 1.0 ns), so the stage would have ended on a
round with setup and hold met. It did not meet setup at 150 MHz, so it ran
its three rounds. Hold at fast read 0.020 to 0.030 ns below the repair's
own figure after each reroute (+0.063 repaired, +0.022 extracted in round 2),
and ended at +0.061 ns.

Sign-off of t24
~~~~~~~~~~~~~~~

``signoff run`` of both configurations on t24's layout, in the clone at
1d8086d with the mode order of the configurations corrected (below), each
with ``--only`` the groups other than coverage, mutants, gatesim, rtl, drc,
lvs and record, at 7 threads::

    eqrx_150:  FAIL  slack  38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.33666 ns (at least 0),
      u_equalizer/g_group[0].begin_sum$_DFF_PN0_/Q to u_equalizer/g_group[0].group_sum[26]$_DFF_PN0_/D;
      7 of 16438 endpoints miss, by 1.617 ns in all
    eqrx:      every group run passed; setup +0.497 ns at slow, hold +0.061 ns at fast

A second run on the same layout, ``--only gatesim,rtl,lvs`` for eqrx, passed
all three::

    PASS  gatesim      24 of 24 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 414 s
      note: not a full proof: 640 of 25244 compare points rest on 20000 random cycles
      (u_equalizer.g_group[0].group_sum[10], ...)

``--only gatesim`` for eqrx_150 passed 24 of 24 items at the 150 MHz
periods. The RTL check left 640 points to random cycles, against 63 on release 1.2,
most of them the group sums after the Booth multipliers. DRC was not run
(with the kit's extra rules it took 7,509 s on release 1.2), nor coverage
and mutants on this layout's configuration run (CI passed both on the same
RTL).

Every other group passed at both grades: equiv, structure, crossings,
placement, macros, grid, routing, antenna, electrical, parasitics, corners,
clocks, sdc, constrained, exceptions, goals, and faults (20 of 20) for eqrx.
The first run of both took shift as the main mode, because the shared file
listed it before each grade's functional mode, and power and ir refused the
workload at the 40 ns shift period::

    fail period/clk_core: the workload test=workload runs clk_core at 6.666 ns,
      and the mode shift signs it off at 40 ns; pass the bench that period in power.workload

Each configuration now lists its functional mode first, and power, ir and
sdc were run again on the same layout and passed.

The worst path at 150 MHz is the equalizer's group sum, in the tap-update
recursion: the begin_sum control (fanout through an sg13g2_inv_8 and an
sg13g2_buf_8) selects the base, four flipped products join it in a tree of
XOR cells, and the sum's carry then ripples through 22 sg13g2_nand2 stages
(2.8 ns) to bit 26. Yosys maps the five-operand sum as a multi-operand add
whose final adder is not the platform's Kogge-Stone map. A trial of the RTL
with the six terms reduced in carry-save form and one two-operand sum
(bench 17 of 17 at both grades) gained only 0.13 ns on the synthesized
netlist for 457 more cells, and was not laid out. On that trial's
synthesized netlist the worst group-sum path still ends in about 25
sg13g2_nand2 cells in a row, although the final two-operand sum is the
kind that the platform's Kogge-Stone map serves. That points at the
synthesis script's restructuring of the adder (ABC_AREA = 1) rather than at
the RTL's form; it was not examined further.

The two groups of the same RTL differ by 0.83 ns on this layout, at slow on
sign-off's extraction with the 150 MHz constraints:

==========================================  ==========  ==========
Paths of the group sum                      Group 0     Group 1
==========================================  ==========  ==========
into group_sum, setup                       -0.337      +0.491
group_sum into itself or on, setup          -0.163      +0.828
into group_sum, hold at fast                +0.344      +0.295
==========================================  ==========  ==========

Group 0 also misses on its own recursion (group_sum to group_sum through the
base), so a later clock on its registers alone would not close it. On the final database, the
cells of taps 0 and 1 (group 0) span x = 505 to 1,264 um and 795 to
1,595 um (5% to 95%), while taps 2 to 7 span 280 to 570 um each, and group
0's sum registers stand 300 um from the centroid of its taps. The spread of
the first two taps, seen on the first trial too, is the likely cause; no
fix for it was tried on this layout.

Figures of the layout, on sign-off's extraction and report
(``scripts/flow/clock_table.py`` for the clock and hold rows):

=================================================  ================  ================  ==============
Target                                             133 MHz (eqrx)    150 MHz           Limit
                                                                     (eqrx_150)
=================================================  ================  ================  ==============
setup at slow (ns)                                 +0.497            -0.337            no negative
hold at fast (ns)                                  +0.061            +0.061            at least 0.05
power on the workload, typical (mW)                53.86             60.50             57.0 / 64.0
clock_power_mw of sign-off (mW)                    12.86             14.45             14.0 / 16.0
static IR drop                                     0.10%             0.11%             3%
clock tree cell area (um2)                         43,636            43,636            at most 60,000
clk_core spread at the registers, slow (ns)        0.210             0.210             at most 0.30
clk_core latest register, slow (ns)                2.117             2.117             at most 2.2
hold delay cells (of them on scan inputs)          163 (65)          163 (65)          800 (200)
largest region fill, final layout                  59.1% (decoder)   59.1%             at most 60%
throughput (cycles per 1,000 chips)                4,000             4,000             3,960 to 4,000
=================================================  ================  ================  ==============

The own checks (``make -k checks`` on t24) passed: reset X propagation on
the RTL and the final netlist, scan shift through 10 chains, clock slew in
func, func_150 and shift (130.3 ps at slow, 77.2 ps at fast, on the ECO
stage's extraction), TopMetal2 spacing, and the floorplan check (core
60.8%, regions 56.7% to 59.1%). The spare cells are 15,887 um2, 1.41% of
the standard-cell area.

Clock corrections on a second placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balancing's corrections by class of clock net (``flow/clock_wire.tsv``)
were fitted on release 1.1's layout and had been checked on that placement
only. ``scripts/flow/clock_wire_fit.py check`` on t24 (its clock tree stage
database, its final database and sign-off's slow extraction) gave, for the
clk_core registers, extraction less estimate::

    branch     registers  estimate: mean           range  corrected: mean           range
    west            1401          -0.068 -0.080 to -0.049           -0.003 -0.018 to +0.016
    equalizer       2593          +0.006 -0.032 to +0.040           +0.027 -0.017 to +0.056
    carrier          537          -0.021 -0.042 to -0.001           +0.010 -0.011 to +0.030
    decoder         1818          -0.003 -0.029 to +0.032           -0.014 -0.045 to +0.017
    port             675          -0.006 -0.024 to +0.014           -0.023 -0.042 to -0.001
    branch means range over 0.074 ns on the estimate, 0.050 ns corrected
    clk_core at slow on the extraction: 1.908 to 2.117 ns, spread 0.210 ns

The corrected branch means lie within 0.027 ns of the extraction, and the
spread of 0.210 ns leaves 0.090 ns to the 0.30 ns target, more than the
corrected residuals take, so the table was not fitted again.

Views of t24
~~~~~~~~~~~~

``make -o eco handoff`` in t24's clone wrote the nine views and the
constraints folder. Read from ``sdc`` with the netlist of the views, the
functional constraints of the two grades and the shift constraints set
clk_core to 7.5, 6.666 and 40 ns. The views are of a layout that is not
signed off, and the integration notes' figures were not brought to them.

Carry-lookahead group sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

The report line that calls for the change is t24's worst path at 150 MHz,
at slow on sign-off's extraction::

    u_equalizer/g_group[0].begin_sum$_DFF_PN0_/Q -> u_equalizer/g_group[0].group_sum[26]$_DFF_PN0_/D   -0.337 (u_equalizer)

The carry of that sum ripples through 22 sg13g2_nand2 stages, although the
flow maps every two-operand sum with the platform's Kogge-Stone map. The
cause is Yosys's ``synth``, which runs its own generic ABC pass
(``abc -fast``) on the mapped adders before the flow's library mapping.
That pass folds the Kogge-Stone network back into a ripple chain, and the
library mapper cannot restore it. A registered 27-bit sum synthesized alone
with the flow's scripts shows it (slow corner, no wires):

===========================================  =========  =========  ==========
27-bit registered sum                        Slack at   Cells in   Area (um2)
                                             6.666 ns   the path
===========================================  =========  =========  ==========
``a + b``, the flow's synthesis              +3.918     26         5,859
``a + b``, without the generic pass          +5.068     11         7,579
Kogge-Stone in RTL, levels kept as nets      +4.948     12         8,029
Kogge-Stone in RTL, levels not kept          +3.715     25         5,942
===========================================  =========  =========  ==========

Dropping the generic pass for the whole design (``SYNTH_ARGS = -noabc``)
grew the synthesized area from 1,361,403 to 1,444,647 um2 (+6.1%), which
the floorplan check's 62% of the core does not allow (60.8% on t24), so it
was not used. The group sums now reduce their six terms in carry-save form
and add the last two words in ``rtl/prefix_add.sv``, a Kogge-Stone adder
whose generate and propagate words are kept nets (``(* keep *)``), so that
neither mapper merges its levels. The function is unchanged, and the bench
passes 17 of 17 at both grades. ``tests/units/prefix_add_tb.sv`` compares
the adder with ``+`` on every 8-bit pair, on a carry from each bit to each
higher bit at 27 bits, and on 400,000 random pairs. It failed on two
altered copies of the adder (one level's generate taken from the wrong bit,
and the sum taken from the level before the last).

On the synthesized netlist (slow, no wires, 150 MHz constraints) the worst
path from a product register into group 0's sum went from +2.111 ns over 34
levels to +3.148 ns over 21, and from begin_sum from +2.112 to +2.752 ns.
The synthesized area grew by 6,740 um2 (+0.5%), to 1,368,143 um2.

The same form was tried on the filter product of each tap (radix-4 Booth
digits in the RTL, carry-save rows and a 24-bit ``prefix_add``; all 2^24
operand pairs compared with ``*`` in a scratch testbench, bench 17 of 17
at 150 MHz). It gained 0.11 ns on the synthesized netlist from the sample
register and 0.39 ns from the coefficient, for 8,877 um2 more, and the
placement stage's repair ended at -0.023 ns against -0.018 ns without it
(tap 1's product in both), so it was not kept.

Layout build t25
~~~~~~~~~~~~~~~~

The layout build t25 is the flow of 0cab76b with the group-sum change of
168bf30 (the same files), built from an empty folder by ``make eco`` at 8
threads. Its setup repair ended as follows, at slow:

===============================  ==========  ==========  ===============================
Stage                            t24 (ns)    t25 (ns)    Worst endpoint of t25
===============================  ==========  ==========  ===============================
placement, second repair pass    -0.339      -0.018      tap 1 product[21]
clock tree repair                +0.049      +0.002      u_core_up_sync (scan input)
global route repair              -0.405      -0.375      tap 1 product[21]
ECO round 1, extracted           n/a         -0.244      3 endpoints
ECO round 3, extracted           n/a         +0.119      none failing
===============================  ==========  ==========  ===============================

Sign-off of t25 at both grades ran with ``--only`` the groups other than
coverage, mutants, gatesim, rtl, drc, lvs and record, and gatesim, rtl and
lvs ran at 150 MHz in a second run. At 150 MHz every group passed. The
slack group failed only on its pending row, because nothing fails under it
any more::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row eqrx_150:slack:setup/func/slow_1p08V_125C: remove the row

=====================================  ================  ================
Figure of sign-off                     eqrx (133 MHz)    eqrx_150
=====================================  ================  ================
setup at slow (ns)                     +0.953            +0.119
hold at fast (ns)                      +0.060            +0.060
power on the workload (mW)             53.97             60.62
clock network power (mW)               12.99             14.60
faults caught                          20 of 20          (eqrx only)
gatesim, rtl, lvs                      not run           24 of 24, 7 of 7,
                                                         11 of 11
=====================================  ================  ================

The RTL check left 588 of 25,244 compare points to 20,000 random cycles,
the filter products of the taps among them.

The own checks found one fault. The clock-slew check failed in every mode,
with 12 clock pins over 150 ps at slow, the worst 193.2 ps at
clock_trunk_1492/A (149.3 ps at fast). The clock table
(``scripts/flow/clock_table.py``) also gave clk_core a spread of 0.293 ns
and a latest register at 2.208 ns at slow, over the 2.2 ns target. Reset X
propagation on the RTL and the final netlist, scan shift through 10 chains,
TopMetal2 spacing and the floorplan check (core 60.9%, regions 56.7% to
59.6%) passed.

Both misses come from the ECO stage, not from the tree. On the base layout
(its extraction at the start of the ECO stage) the balancing's class
corrections left every branch within 0.011 ns of the extraction, with a
spread of 0.225 ns and the latest register at 2.132 ns. After the stage the
west and equalizer branches were 0.085 ns later than the corrected
estimate. The stage's router had moved the trunk net clock_trunk_1493_out,
which drives the west and equalizer branches, although no change touched
it:

==========================  =======================================  ==========  ==========
clock_trunk_1493_out        Wiring                                   Loads       Transition
                                                                                 at slow (ps)
==========================  =======================================  ==========  ==========
base                        811 um Metal3, 17 um Metal2, 11 vias     5           118.9
after the ECO stage         657 um Metal5 in 25 jogs, 164 um         5 and six   193.2
                            Metal3, 34 um Metal4, 32 um Metal2,      diodes
                            50 vias
routed again alone, every   746 um Metal5, 75 um Metal3, 35 um       5 and six   126.0
other net held (trial)      Metal4, 15 um Metal2, 40 vias            diodes
==========================  =======================================  ==========  ==========

In the trial the arrival at clock_trunk_1492/A came to 0.617 ns, against
0.609 on the base and 0.647 after the stage. The ECO stage now compares the
wiring of every net with a non-default rule, the clock trunks, before and
after each round's route, and routes a moved one again alone with every
other net held, by the metal-only change's router (``flow/eco_route.tcl``,
in a session of its own, 72190d1). Its wire then replaces the router's, and
the next round's extraction times it. The class corrections were not fitted
again, because on the base layout their residuals are well inside what the
spread target allows.

Layout build t26
~~~~~~~~~~~~~~~~

The layout build t26 is t25's base stages (copied, their dates brought
after the sources' so that only the ECO stage ran) with the ECO stage of
72190d1. In each of the three rounds the router moved the same three
trunks (clock_trunk_1492_out, clock_trunk_1493_out and
clock_trunk_1494_out), and each time the held route laid them again, the
last time after round 3, so the final extraction times that wire. The
held route took clock_trunk_1493_out over Metal5 again (742 um, 44 vias),
because the ECO's new wires hold the Metal3 tracks of its base route:

=============================================  ==========  ==========  ==========
Figure, at slow on the ECO stage's or          Base        t25         t26
sign-off's extraction                                                   
=============================================  ==========  ==========  ==========
clock_trunk_1492/A transition (ps)             118.9       193.2       159.1
clock_trunk_1492/A arrival (ns)                0.609       0.647       0.671
clk_core spread at the registers (ns)          0.225       0.293       0.260
clk_core latest register (ns)                  2.132       2.208       2.217
=============================================  ==========  ==========  ==========

The held route brought the transition down by 34 ps but not under the
150 ps limit, and the arrival went up by 0.024 ns, so the latest register
stays over its 2.2 ns target. Both stand in ``signoff/pending`` with these
figures.

A third trial (t27, f075c59) held the trunks as special wiring through
each round's detailed route, in the ECO stage's own session, and gave them
their regular wire back afterwards. The router stopped in its first
iteration of round 1::

    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
    Error: eco.tcl, 646 DRT-0053

as held nets in a database read from the .odb had stopped it before in the
metal-only route, so the change was taken back (38279eb). Holding the
trunks needs the stage's route in a session of its own that reads the
design from a DEF, as ``flow/eco_route.tcl`` does for a metal-only change.
That is the next attempt. The ECO stage's test
for being met did not hold in any round: every extraction had one fanout
violation, clock_trunk_1493/X with 4 loads and 6 diodes over a limit of 8,
which sign-off's electrical check does not count. The test now counts
fanout without antenna diodes. On t26's final database it read 1 violation
before and 0 after, and with a fanout limit of 6 it read 3,508 of the 4,443
violations that OpenSTA counts. Hold at fast on each round's extraction
(0.031, 0.017 and 0.012 ns) was under the stage's 0.06 ns margin, so no
round of t26 would have been met with the new test either, and the stage
has not yet been seen to end early.

Sign-off of t26 with the same groups as t25:

=====================================  ================  ================
Figure of sign-off                     eqrx (133 MHz)    eqrx_150
=====================================  ================  ================
setup at slow (ns)                     +0.953            +0.119
hold at fast (ns)                      +0.060            +0.060
power on the workload (mW)             53.97             60.62
clock network power (mW)               12.99             14.60
static IR drop                         0.10%             0.12%
faults caught                          20 of 20          (eqrx only)
=====================================  ================  ================

At both grades every group that was run passed, and at 150 MHz the slack
group failed only on its pending row, which is now removed. In further runs
gatesim passed 24 of 24 and rtl 7 of 7 at both grades (588 of 25,244
compare points on random cycles), and lvs 11 of 11. DRC passed with the kit's extra rules
on both layouts (3 of 3 items, 5,941 s on t25 and 4,712 s on t26). Its
notes say that density was not checked and that the SRAMs are black boxes
there. The clock tree
cells take 43,119 um2, 163 hold delay cells were added (80 of them on scan
inputs), the regions are 56.6% to 59.6% full, the core 60.9%, and the
spares are 15,886 um2, 1.40% of the standard-cell area. Reset X
propagation, scan shift, TopMetal2 spacing and the floorplan check passed,
and the clock-slew check failed as above (10 pins over 150 ps at slow,
117.6 ps at fast).

Held routes in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the three rounds of t26 the stage's own detailed router moved the same
three clk_core trunks (clock_trunk_1492_out to clock_trunk_1494_out), in
round 3 too, where only 15 nets were rerouted. The move therefore does not
seem to come from the round's nets needing the trunks' tracks, and routing
a moved trunk again afterwards finds those tracks taken by the round's new
wires. From d1b6d99 the stage routes each round's nets with
``flow/eco_route.tcl``, the metal-only change's router, in a session of its
own read from a DEF, with every other net held as special wiring. The
stage's own router takes a round only where that route fails, and a trunk
that it moves is then routed again alone as before.

Five fixes made the held route take a round, each found on the first
round of t26's base (1,225 nets with new pins, 617 new cells):

* The global router's incremental end left ten untouched nets without a
  wire. Held with no wire, two of them stopped the detailed router on their
  pins (DRT-0218, "Guide is not connected to design"). The round's route
  now also takes every net of more than one pin without a wire (6987cce
  looked for them before that global route and found none; 1a0c82e).
* Only the trunks must keep their wiring, so a round's route may release
  any other held net that shares a violation with the routed nets, clock
  leaves and branches included, in up to three passes of 12 iterations.
  The first pass ended on 742 violations with 299 held nets in them, 43 of
  them clock nets, falling by about 1% an iteration after the eighth. The
  second pass, with 302 nets released, ended on none.
* Antenna violations are left to diodes in the stage's session, and the
  nets that get them are routed held again, with jumpers. Diodes mended 57
  of the 58 nets of round 1, but the input net of a sample register
  (u_equalizer/g_tap[4].u_tap/_0025_) stayed at 251.9 times the gate area
  on Metal3, against 200, through five passes of one more diode each
  (c77d262).
* Jumper margins widened from 10 to 90% did not mend it either (7ead6f4).
  Its global route read no violation at any margin, while the detailed
  route, off its guides around the held wiring, laid the same wire each
  time.
* From the second antenna pass on, such a net is routed again with its
  neighbours, the nets without a non-default rule within 2 um of its
  wiring or guides (04a2e39 looked for them after its wire was removed and
  found none; d1b6d99).

Release build
~~~~~~~~~~~~~

The release build is a fresh clone of b344765 built from an empty folder
under /var/cache with ``make final`` (8 threads, 50 min). The databases
of synthesis, placement, the clock tree, the route and ``6_final.odb`` have
the checksums of t25's. The global route's differs, while its log differs
from t25's only in the clone's paths. The
clone was then brought to d1b6d99, which changes only the ECO stage's
scripts, and ``make eco ECO_THREADS=8`` ran (44 min). The stage's rounds,
each timed on the extraction that starts it:

=======  ==========  ==========  =====  ==========  ===========  ==================
Round    Setup slow  Hold fast   Cells  Nets        Antenna      Trunks moved
         (ns)        (ns)        added  routed      passes
                                        held
=======  ==========  ==========  =====  ==========  ===========  ==================
1        -0.244      +0.031      617    1,537       2 (58, 1)    none
2        +0.123      +0.030      40     98          1 (3)        none
3        +0.123      +0.055      3      8           none         none
final    +0.123      +0.062      -      -           -            -
=======  ==========  ==========  =====  ==========  ===========  ==================

Round 1's route released 302 held nets and its antenna passes 3 and 480,
round 2's 22 and 1, round 3's 2. The final extraction met the stage's test
for the first time (``eco round 4 met 1``), with hold at fast at +0.062 ns
over the 0.06 ns margin. The stage still ran all three rounds, since
round 3's extraction read +0.055 ns. The wiring of all six nets with the
trunk rule is that of the base, shape for shape.

On the stage's extraction the slowest clock pin is 127.6 ps at slow
(clock_branch_1283/A) and 78.8 ps at fast, and the clock table gives
clk_core a spread of 0.201 ns with the latest register at 2.132 ns at slow
(t26: 159.1 ps, 0.260 and 2.217 ns). The clock tree cells take 43,119 um2,
and 149 hold delay cells were added (73 on scan inputs). Regions, with the
spares counted (``scripts/flow/region_areas.py`` on the final database):

===========  =========  ======
Region       Room       Fill
             (um2)      (%)
===========  =========  ======
west         383,645    58.4
equalizer    842,325    59.1
carrier      194,144    57.5
decoder      267,562    59.6
port         120,592    56.6
===========  =========  ======

.. image:: layout_release_1_3.png
   :width: 640

.. image:: clock_tree_release_1_3.png
   :width: 640
