Release 1.5: both layouts with the receive mends
================================================

Release 1.5 lays out the strip and the derivative again from the netlist of
the mended RTL (runs, "Receive mends after release 1.4"). The new queue, the
read rules and the survivor ring add about 29,300 um2 of cells (867,944 to
897,252 um2), which no spare group could take, so neither layout could follow by a
metal-only change, and both were built from an empty folder by a new run.
The strip keeps its outline, region plan and clock wire table, and takes
a third placement repair pass. The derivative keeps its settings but for two
changes that answer the misses of release 1.4.

Builds
~~~~~~

Both layouts were first built side by side from an empty build folder, in
fresh clones of ae69ad1, 8 threads each::

    make signoff SIGNOFF_ARGS=--record ECO_THREADS=8
    make signoff LAYOUT=2to1 SIGNOFF_ARGS=--record ECO_THREADS=8 SIGNOFF_CORES=12

The clones were brought forward to ff2dd21 before the sign-off stage, which
changes only documents, bench tests and their cases; the RTL, flow,
constraints and design files are those of ae69ad1. The synthesized netlist
is the same file in both builds. The derivative's layout is that first
build. The strip missed (Strip, first build) and was built again in its
clone from the floorplan stage on, with the synthesis of the first build
(Strip, second build).

Derivative outline
~~~~~~~~~~~~~~~~~~

Release 1.4 sized the derivative's core from its own netlist at 52%, 2.2%
smaller than the strip's, and its final fill reached 62.4% against the
floorplan check's 62%. The core now has the strip's core area, which was
sized at RTL freeze from the frozen netlist at 52%, in a 2:1 shape:
2,297.76 x 1,145.34 um in a die of 2,302.625 x 1,154.115 um (2,657,494 um2,
1.995:1, against at most 2,665,000 um2 and 1.95 to 2.05). The mended
netlist, 897,252 um2 of cells and 471,699 um2 of SRAM, fills 52.0% of either
core before scan replacement::

    [INFO FLW-0901] core 2297.76 x 1145.34 um for 897252 um2 of cells and 471699 um2 of SRAM: 52.0%

Derivative clock tree
~~~~~~~~~~~~~~~~~~~~~

In release 1.4 the survivor rows' branch drivers stood on the trunk and
drove their cluster buffers at the band's edges across about 1,000 um of
default-rule wire, and the slowest clock pin read 179.3 ps at slow. A branch
with a load more than ``CLOCK_STUB_LIMIT`` (700 um, derivative only) from
its trunk tap now keeps its driver at the centre of its loads, fed by a tap
buffer on the trunk. A first version limited the distance of the branch's
centre from the trunk (300 um); on a trial clock tree stage of the new
outline it caught no branch, while the south row's driver still reached
960 um. Measured from the tap to the farthest load, the limit caught the
south row in that trial and the north row in the release build::

    [INFO FLW-0928] clk_core branch north reaches 993 um from the trunk: driver kept at (2054, 814) behind a tap buffer

Strip, first build
~~~~~~~~~~~~~~~~~~

After the placement stage the strip missed by 1.039 ns inside the carrier
loop (``u_carrier_loop/z_tag[15]`` to ``freq[5]``, 57 levels). Setup repair
had left a string of 40 single buffers (``rebuffer8919`` to
``rebuffer8959``) within 35 um, 3.5 ns of the path. The strip kept two
placement repair passes, which do not bypass such strings after legalizing,
and the clock tree stage's bypass took them out::

    [INFO FLW-0923] clock tree repair: 44 chained buffers bypassed

Global routing left no overflow, and detailed routing ended with no
violation. Sign-off then failed at both grades:

=================  ================================================
Configuration      Failed
=================  ================================================
eqrx_150           slack (setup at slow), crossings
eqrx               crossings
=================  ================================================

::

    fail setup/func/slow_1p08V_125C: -0.056045 ns (at least 0), u_carrier_loop/z_tag[15]$_DFF_PN0_/Q to u_carrier_loop/freq[17]$_DFF_PN0_/D; 8 of 17212 endpoints miss, by 0.4199 ns in all
    fail reset/rst_core_n: rst_core_n to spare_13_2_sdfrbpq_1_2: stage 1 of 2 (spare_13_2_sdfrbpq_1_2) must feed one flip-flop of its own clock and nothing else, and feeds nothing

The failing paths each kept five ``rebuffer`` cells, alone or in pairs,
0.8 ns of the path. The ECO stage's repair neither removes nor inserts
buffers, and its bypass took only runs of three or more, so its three
rounds read -0.297, -0.028 and -0.056 ns on their extractions and the
repair made no progress after the first.

The spare flip-flop had taken its reset from its nearest ungated clk_core
register, which was a stage of the rst_core_n synchronizer (u_core_reset),
whose reset pin is the port's reset through buffers. The crossing check
then sees an unsynchronized reset crossing into a flop that feeds nothing.
On that placement the synchronizer's two stages and this spare were the
only registers whose reset reached a port through buffers alone.

Strip, second build
~~~~~~~~~~~~~~~~~~~

Three changes, each confined so that the derivative's layout stays as built:

* The strip takes a third placement repair pass (``PLACE_REPAIR_PASSES`` in
  its settings), which first bypasses the chains that legalizing left
  within the setup margin, as on the derivative.
* A spare flip-flop takes no reset donor whose reset reaches a port
  through buffers and inverters alone (``flow/spares.tcl``). On the
  derivative's placement no spare had such a donor, so its choice of donor
  is the same under the rule (checked on its placement database).
* The strip's ECO rounds bypass runs of one or more rebuffer cells on
  failing paths before their repair (``ECO_CHAIN_SHORTEST`` in the
  Makefile). The derivative keeps runs of three, so its stage is unchanged.

The build restarted at the floorplan stage, since the strip's settings file
is an input of it, and ran on 8 threads beside the derivative's sign-off.
The third pass bypassed chains after legalizing, but the placement still
left the carrier loop at -0.334 ns after the clock tree stage, and a run of
37 single buffers across 1,800 um on a rx_back path::

    [INFO FLW-0927] placement repair pass 3: 37 chained buffers bypassed after legalizing
    [INFO FLW-0923] clock tree repair: 19 chained buffers bypassed

Global routing left no overflow (setup -0.410 ns on the global route's
estimate, 67 endpoints, against -0.470 ns and 86 in the first build), and
detailed routing ended with no violation. The ECO stage's first round
bypassed 46 rebuffer cells and repaired the extracted -0.233 ns to +0.109
on its estimate (the first build's round reached +0.005)::

    eco round 1 extracted slow setup wns -0.233 tns -1.916 hold wns 0.201 tns 0.000
    eco round 1 chained buffers bypassed before repair 46
    eco round 1 repaired slow setup wns 0.109 tns 0.000 hold wns 0.266 tns 0.000

Round 2's extraction found 13 nets without a complete wire after the first
round's held route (``cfg_tap_sel[0]`` and 12 in the carrier
loop and the equalizer's normalizer), so its +0.094 ns left those nets'
delay out. Its route completed them, and round 3's extraction read
-0.431 ns from the tap select register (``u_reg_file/u_tap_sel/q[0]`` to
``u_equalizer/tap_q[8]``), whose net ``cfg_tap_sel[0]`` drives 31 loads at
a slew of 1.36 ns. Round 3 repaired it, and round 4's extraction
met every part of the test::

    eco round 2 open nets 13 {cfg_tap_sel\[0\]} u_carrier_loop/_01592_ u_carrier_loop/_01737_ ...
    eco round 3 extracted slow setup wns -0.431 tns -1.714 hold wns 0.259 tns 0.000
    eco round 3 repaired slow setup wns 0.104 tns 0.000 hold wns 0.259 tns 0.000
    eco round 4 extracted slow setup wns 0.104 tns 0.000 hold wns 0.259 tns 0.000
    eco round 4 extracted fast setup wns 2.221 tns 0.000 hold wns 0.062 tns 0.000
    eco round 4 met 1: setup slow 1, hold slow 1, setup fast 1, hold fast 1, slew violations 0, capacitance violations 0, fanout violations 0, drivers over 1.00 ns 0

No clock trunk moved in any round. The rounds added 630, 52 and 9 cells.

Strip sign-off
~~~~~~~~~~~~~~

The ECO stage's result was signed off at both grades side by side in a
fresh clone of 561eea5, whose RTL, flow and configurations are those of
the build, with the commands of ``make signoff``'s recipe run directly,
since make would have rebuilt the flow's stages of the new clone by their
dates::

    signoff run signoff/eqrx.toml -j 7 --record
    signoff run signoff/eqrx_150.toml -j 7 --record
    make -k checks

A first start at b7b7d5c, straight after the ECO stage, had been stopped
by the end of a session before DRC ended. Every check passed at both grades
but DRC, whose run of the kit's extra rules had not finished after the
command's 180 minutes::

    ERROR drc          2 of 3 items passed, 11437 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../eqrx_150/drc/extra4.log
    SIGNOFF FAIL eqrx_150 (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL eqrx (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

Two of the six parts of the extra rules (extra0 and extra4) run on one
thread each, and on the derivative they took about 170 minutes. The
configurations now set ``patience = 2``, and the next recorded run
decides the strip's DRC. It has no row in ``signoff/pending``: a first
start of the release run failed on such rows, since a release run leaves
the extra rules out and nothing then fails under them::

    fail pending/*: nothing fails under the pending row eqrx:drc: remove the row

Of the own checks the assertions, the four-state reset checks on the RTL and the final netlist,
scan shift (10 chains, 8,346 flops), clock slew (125.9 ps at slow at
clock_branch_1361/A) and TopMetal2 spacing passed, and the floorplan check
passed everything but the core fill::

    FAIL  utilization 62.5% of the core (cells and SRAMs; 50 to 62%)

The mended netlist is 29,300 um2 larger than release 1.3's, whose core was
60.9% full, and the die stands at its limit. By kind of cell the fill is
38.7 points of synthesized cells and clock gates, 17.9 of SRAM, 2.1 of
fanout buffers, 1.7 of clock tree, 0.5 each of spares, wire repeaters and
rebuffers and 0.36 of tie cells, 1,044 of which each drive a single SRAM
pin. The miss is in ``signoff/pending`` after its first attempt.

=====================================  ==============  ==============
Figure (sign-off's extraction)         Release 1.5     Release 1.3
=====================================  ==============  ==============
setup at slow, 150 MHz (ns)            +0.104          +0.123
setup at slow, 133 MHz (ns)            +0.938          +0.957
hold at fast (ns)                      +0.062          +0.062
power, 150 / 133 MHz (mW)              60.57 / 53.92   60.58 / 53.93
clock_power_mw, 150 / 133 MHz (mW)     14.43 / 12.84   14.60 / 12.99
static IR drop, 150 / 133 MHz          0.12% / 0.10%   0.12% / 0.10%
clk_core spread, slow (ns)             0.249           0.201
clk_core latest register, slow (ns)    2.123           2.132
slowest clock pin, slow (ps)           125.9           127.6
clock tree cells (um2)                 44,868          43,119
hold delay cells (on scan inputs)      137 (63)        149 (73)
largest region fill, final             59.6%           59.6%
core fill, final                       62.5%           60.9%
spares, final standard-cell area       1.35%           1.40%
logic cells after synthesis            60,418          58,927
=====================================  ==============  ==============

The clock and hold figures are ``scripts/flow/clock_table.py`` on the
150 MHz grade's extraction and per-instance power. The region fills, from
the floorplan check: west 59.3%, equalizer 59.6%, carrier 57.7%, decoder
59.1%, port 57.2%. The spares are the 44 groups of 15,887 um2 of cells and
tie cells.

The worst setup path at slow at 150 MHz is an equalizer group sum::

        Startpoint: u_equalizer/g_group[1].subtract$_DFF_PN1_
        Endpoint: u_equalizer/g_group[1].group_sum[19]$_DFF_PN0_
                            0.0739    0.0016    2.0136 ^ u_equalizer/g_group[1].subtract$_DFF_PN1_/CLK (sg13g2_sdfrbpq_2)
             1   48.1895    0.7503    0.6441    4.6701 ^ u_equalizer/_3448_/Y (sg13g2_o21ai_1)
            ...
                            0.1404    0.0005    7.9866 v u_equalizer/g_group[1].group_sum[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                                0.1044   slack (MET)

``make handoff-views`` wrote the strip's views, and ``check-handoff-sdc``
passed its six files. The layout and its clock network:

.. image:: layout_release_1_5.png
   :width: 640

.. image:: clock_tree_release_1_5.png
   :width: 640

Strip release runs
~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml -j 7 --release`` ran for both grades side
by side in a fresh clone of cb95bbc on the strip's build, in 44 min. The
release runs leave the kit's extra DRC rules out::

    PASS  drc          3 of 3 items passed, 1566 s
    PASS  faults       20 of 20 items passed, 634 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eqrx: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  drc          3 of 3 items passed, 1653 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eqrx_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their figures are those of the recorded run.

Derivative route and ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's global route left no overflow (setup -0.328 ns on the
global route's estimate, in the preamble detector), and detailed routing
ended with no violation. The ECO stage bypassed 20 chained buffers in its
first round and met on its third extraction::

    eco round 1 extracted slow setup wns -0.166 tns -0.253 hold wns 0.246 tns 0.000
    eco round 2 extracted slow setup wns -0.033 tns -0.033 hold wns 0.246 tns 0.000
    eco round 3 extracted slow setup wns 0.014 tns 0.000 hold wns 0.246 tns 0.000
    eco round 3 met 1: setup slow 1, hold slow 1, setup fast 1, hold fast 1, slew violations 0, capacitance violations 0, fanout violations 0, drivers over 1.00 ns 0

Derivative sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/eqrx_2to1_150.toml -j 6 --record`` ran on the first
build's layout in its clone at 05544cf, where the flow differs from the
build's only by the spare donor rule and the strip's settings, and then
``make -k checks LAYOUT=2to1``. A first start at 8005ec4 was stopped after
its crossing check failed on a pending row (``eqrx*:crossings``) under which
nothing failed on the derivative. The run gave::

    PASS  drc          3 of 3 items passed, 10369 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eqrx_2to1_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC item, with the kit's extra rules, took 2.9 h on a machine that also
ran the strip's routing (3,101 s in release 1.4). Of the own checks the
assertions, the four-state reset checks on the RTL and the final netlist,
scan shift (10 chains), clock slew and TopMetal2 spacing passed, and the
floorplan check passed everything but the core fill::

    clock_slew mode func_150 slow: slowest clock pin 146.7 ps (limit 150.0 ps) at clock_branch_1513/A
    FAIL  utilization 62.6% of the core (cells and SRAMs; 50 to 62%)

The clock stub rule answered release 1.4's clock slew miss (179.3 to
146.7 ps). The core fill missed again with the larger core: the mended
netlist is 29,300 um2 larger, and the die (2,657,494 um2) stands within
0.3% of its 2,665,000 um2 limit, so the core cannot grow further. The miss
stays in ``signoff/pending`` after two attempts.

=====================================  ==============  ==============
Figure (sign-off's extraction)         Release 1.5     Release 1.4
=====================================  ==============  ==============
setup at slow (ns)                     +0.014          +0.053
hold at fast (ns)                      +0.061          +0.063
power on the workload, typical (mW)    60.84           59.60
clock_power_mw (mW)                    15.22           14.76
static IR drop                         0.10%           0.14%
clk_core spread, slow (ns)             0.228           0.222
clk_core latest register, slow (ns)    2.099           2.050
slowest clock pin, slow (ps)           146.7           179.3
clock tree cells (um2)                 44,061          42,807
hold delay cells (on scan inputs)      136 (50)        174 (51)
largest region fill, final             59.0%           59.0%
core fill, final                       62.6%           62.4%
spares, final standard-cell area       1.69%           1.75%
=====================================  ==============  ==============

The clock and hold figures are ``scripts/flow/clock_table.py`` on
sign-off's extraction and per-instance power. The spares are 880 cells of
55 groups (19,859 um2 with their tie cells, FLW-0983). The region fills of
the final layout, from the floorplan check: west 57.6%, equalizer 57.5%,
carrier 59.0%, decoder 59.0%, port 55.0%.

The worst setup path at slow is the carrier loop's frequency update::

        Startpoint: u_carrier_loop/z_tag[15]$_DFF_PN0_
        Endpoint: u_carrier_loop/freq[16]$_DFF_PN0_
                            0.0613    0.0021    2.0458 ^ u_carrier_loop/z_tag[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
             2   37.2193    0.1408    0.4697    2.5155 v u_carrier_loop/z_tag[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
            ...
             2   15.4085    0.2765    0.2796    3.9960 ^ u_carrier_loop/_07853_/Y (sg13g2_o21ai_1)
             1    8.3840    0.0736    0.2204    4.2164 ^ u_carrier_loop/rebuffer9275/X (sg13g2_buf_1)
            ...
             1    6.4813    0.0556    0.0855    8.0231 v u_carrier_loop/_08075_/Y (sg13g2_nand2_2)
                            0.0556    0.0004    8.0235 v u_carrier_loop/freq[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                     -0.2250    8.2638   clock uncertainty
                                      0.1169    8.3807   clock reconvergence pessimism
                                     -0.3431    8.0376   library setup time
                                                0.0141   slack (MET)

The worst hold path at fast is a survivor bank's write data::

        Startpoint: u_survivor/u_write23/q[21]$_DFF_PN0_
        Endpoint: u_survivor/u_bank3/u_macro
                            0.0284    0.0043    0.7833 ^ u_survivor/u_write23/q[21]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
             2   41.3421    0.1141    0.1918    0.9751 ^ u_survivor/u_write23/q[21]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
             2  194.4215    0.0386    0.0904    1.0655 ^ u_survivor/wire4614/X (sg13g2_buf_8)
             1    7.0021    0.0281    0.1279    1.1934 ^ u_survivor/u_bank3/load_slew4613/X (sg13g2_buf_1)
                            0.0375    0.0004    1.1938 ^ u_survivor/u_bank3/u_macro/A_DIN[21] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                                0.0607   slack (MET)

``make handoff-views LAYOUT=2to1`` wrote its views, and
``check-handoff-sdc`` passed its four files. The layout and its clock
network:

.. image:: layout_release_1_5_2to1.png
   :width: 640

.. image:: clock_tree_release_1_5_2to1.png
   :width: 640

Derivative release run
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/eqrx_2to1_150.toml -j 6 --release`` ran in a fresh
clone of 23cd9d8 on the derivative's build, whose bench has the abort after
511 trellis steps in ``test=abrupt_end``. It took 43 min::

    PASS  drc          3 of 3 items passed, 1839 s
    PASS  gatesim      24 of 24 items passed, 2063 s
    PASS  mutants      2 of 2 items passed, 2545 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eqrx_2to1_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of the recorded run (setup +0.01411 ns, hold
+0.060705 ns, 60.839 mW). The kit's extra DRC rules are left out of a
release run of over 10,000 cells. The mutant draw left 3 survivors of 30 and
4 of 20 control mutants (92, 99, 105 and 111).

Strip recorded run with the extra rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``patience = 2`` the strip's layout (the ECO stage at b7b7d5c) was
signed off again at both grades side by side, in a fresh clone of 8cbbe62
on the same build, by the commands of ``make signoff``'s recipe run
directly::

    signoff run signoff/eqrx.toml -j 6 --record
    signoff run signoff/eqrx_150.toml -j 6 --record
    make -k checks

The kit's extra DRC rules ended within the longer time-out at 133 MHz::

    PASS  drc          3 of 3 items passed, 17054 s
    PASS  faults       20 of 20 items passed, 718 s
    SIGNOFF PASS eqrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Every figure of its report equals the first recorded run's but the DRC
violation count, now 0, and the rtl check's simulation time, so
``runs/signoff.csv`` kept its eqrx row unchanged.

The 150 MHz grade gave no verdict. Its rtl check failed after 5,897 s,
where the 133 MHz grade's passed in 2,191 s on the same netlist and RTL::

    FAIL  rtl          5 of 6 items passed, 5897 s
            fail registers: 950 of 8265 registers' next states differ from the RTL: u_despreader.dropped, u_afe_fifo.g_entry[0].pair[0], ...
            note: 54 registers of the RTL have no partner: desc_abort, queue_count[2], back_state[1], u_despreader.shift[3], u_despreader.dropped[1] and 49 more

That check's folder holds a second read of the RTL
(``read_slang-optimised``) that the passing runs lack. Run again alone on
the same files, ``signoff run signoff/eqrx_150.toml -j 2 --only rtl``
passed 7 of 7 in 593 s, as did both grades' rtl checks in the first
recorded run. About 01:28 the kernel then killed the eqrx_150 run for lack
of memory (``Out of memory: Killed process 3667 (python3)``), while its
extra-rule DRC parts ran beside the two area-recovery ECO runs below, so
the run wrote no verdict and no record. That memory was overcommitted by
those runs. The 150 MHz grade's DRC with the extra rules therefore stays
unjudged by a recorded run; its layout is the same GDS that passed at
133 MHz.

``make -k checks`` then gave the same results as after the first recorded
run: every own check passed but the floorplan check's core fill (62.5%).

Area recovery in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both layouts miss the core fill, and both dies stand at their area limit,
so an attempt took area out of the routed layouts. Two kinds of cell area
do no work there. The floorplan's tie repair gives each constant pin its
own tie cell, so each SRAM's constant pins (byte masks, BIST inputs, delay
selects) held about 150 single-pin tie cells. And setup repair upsizes
cells on paths that end up with slack to spare. ``flow/area.tcl`` shares
each SRAM's tie cells of one kind in runs of at most eight pins, the kit's
fanout limit. It then runs the resizer's power recovery at the setup
margin, with the delay cells kept out, and takes back any downsized cell
whose output then reads less than the margin or a transition over the
stage's 0.8 ns target. The ECO stage runs both in its first round when
``ECO_AREA_RECOVERY=1``.

A trial on the signed-off ECO databases, timed on their own extractions and
not routed, judged the idea first:

===========  ================  ===============  ===============  =================
Layout       ECO stage result  Ties shared      Power recovery   Setup at slow
===========  ================  ===============  ===============  =================
strip        62.538%           62.289% (906)    61.980%          +0.104 to +0.052
derivative   62.619%           62.371% (898)    62.049%          +0.014 to +0.007
===========  ================  ===============  ===============  =================

The ECO stage then ran with the recovery from each layout's routed
database, in copies of the two builds, at 7640df2. Both runs stopped in the
first round's repair_design::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_carrier_loop/fanout1188/X' and net 'u_carrier_loop/net1177' at grid (1933200, 608400): found route to 1 pins, expected 8

The power recovery leaves the parasitics taken from the global routes, and
its resizing had made those routes stale. a0771ce sets the placement
estimate again after it, and both layouts ran again, 8 ECO threads each,
beside the strip's sign-off run::

    eco round 1 macro tie cells removed 900
    eco round 1 area recovery (downsized, taken back, um2) 1636 372 6561

Their first rounds routed 6,205 (derivative) and 6,769 (strip) nets,
against 1,207 on the strip's release build, because every downsized cell's
nets lose their wires. The rounds read:

=======================  =====================  =====================
Extraction, slow setup   Derivative             Strip
=======================  =====================  =====================
round 1 (routed start)   -0.166 ns              -0.233 ns
round 2                  -0.103 ns              -1.016 ns
round 3                  -0.063 ns              -0.068 ns
round 4 (last)           -0.011 ns              +0.108 ns (met)
=======================  =====================  =====================

On the strip, round 2's worst path starts at the tap select register
``u_reg_file/u_tap_sel/q[0]``, whose output reached 2.13 ns of transition
on 0.34 pF, where release 1.5's second build had read -0.431 ns in its
round 3. On the derivative the last miss is one carrier-loop path, to
``u_carrier_loop/freq[16]``. The floorplan check on the results:

===========================  ==============  ==============
Floorplan check, final       Derivative      Strip
===========================  ==============  ==============
core fill                    62.2% (FAIL)    62.2% (FAIL)
largest region               58.7%           59.3%
===========================  ==============  ==============

The recovery takes about 0.5 points of fill (13,100 um2 on each layout,
ties and downsizing about equally) before the rounds repair, and the
rounds then repair setup on paths that the downsizing slowed. The strip's
stage met on its fourth extraction (+0.108 ns at slow, hold +0.063 ns at
fast) and ended at 62.16%; the derivative's ended 0.011 ns short of setup
at 62.2%. Neither reaches 62%, so main's layouts are built without the
recovery (``ECO_AREA_RECOVERY`` is 0 by default), and the core fill stays
open on both layouts. The strip's recovered layout was not signed off.

The strip's recovered layout by unit (``scripts/flow/layout_image.py
--units`` on the stage's DEF); its placement is the release 1.5 build's,
since the recovery only resizes and removes cells:

.. image:: layout_area_recovery_strip.png
   :width: 640

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative's core fill, 62.6% against 62%, after three attempts;
  the third (area recovery in the ECO stage) reached 62.2% and missed setup
  by 0.011 ns.
* The derivative's recorded run ran the bench before ``test=abrupt_end``
  gained the abort after 511 trellis steps. The release run ran it.
* The strip's core fill, 62.5% against 62%, after two attempts; the
  second (area recovery in the ECO stage) reached 62.2% (62.16%) with the ECO stage met.
* The strip's first recorded run gave no DRC verdict with the kit's extra
  rules, which had not finished after 180 minutes at either grade. The
  second, with ``patience = 2``, gave a DRC pass at 133 MHz (17,054 s,
  SIGNOFF PASS eqrx). At 150 MHz its rtl check failed once (passed when run
  again alone), and the run was killed for lack of memory before DRC ended,
  so eqrx_150 has no verdict with the extra rules.
* The strip's recorded run started once and was stopped before DRC ended,
  so the second start is the record; its ECO stage ran at b7b7d5c and its
  sign-off at 561eea5, which differ in documents and run records alone.
