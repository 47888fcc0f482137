Release 1.1
===========

Release 1.1 is commit 7c7158e, with the flow of 82af31b. Its RTL, bench,
outline and limits are those of release 1.0. Against the earlier cut of
release 1.1 (5f6e83d, below), the clock balancing reads each sink's
placement estimate corrected by the offset to the extraction that was
measured on the earlier cut's layout (``flow/clock_offsets.tsv``; runs,
"Designed clock tree", "Balancing on measured offsets"). From 82af31b to
7c7158e only ``runs/signoff.csv`` and ``signoff/pending`` changed.

The release run took these steps, with ``NUM_CORES=8`` from the flow's
configuration and ``ECO_THREADS=8`` on the command line:

1. In a fresh clone of 82af31b whose build folder was a link to an empty
   cache folder, ``make signoff SIGNOFF_ARGS=--record ECO_THREADS=8`` built
   the layout from synthesis to GDS, ran the ECO stage and the whole
   sign-off run with ``--record``, and then the own checks (``make -k
   checks``).
2. A side build of 82af31b, which ran the clock tree stage onward on the
   placement of f2346be (same checksum), reached the same routed layout
   (same netlist and DEF) 23 minutes earlier. In a clone on its build
   folder, one ``signoff run --only ... --record`` run of every group that
   yields a recorded figure wrote the 14 figures of ``runs/signoff.csv``,
   and 7c7158e commits them.
3. ``signoff run signoff/eqrx.toml --release -j 6 --out
   build/signoff/release`` ran in a fresh clone of 7c7158e whose build link
   points to the cache folder of step 1, beside the sign-off run of step 1.
4. ``make -o eco handoff`` in that clone wrote the hand-off views.

.. image:: layout_release_1_1.png
   :width: 800

.. image:: clock_tree_release_1_1.png
   :width: 800

Build and sign-off
~~~~~~~~~~~~~~~~~~

The flow reached the base GDS in 67 minutes and the ECO stage's GDS in 90,
beside the side build, with detailed route at 0 violations. The clock tree
stage balanced clk_core to a corrected spread of 0.170 ns on the estimate
with 515 pads, and global route repaired setup to its 0.1 ns margin and
hold with 3 cells. The ECO stage's first extraction read +0.026 ns of setup
at slow and +0.038 ns of hold at fast; a round of 43 cells and one of 1 cell
repaired them, and the last extraction read +0.128 ns and +0.037 ns with
nothing left to repair.

The release run gave ``SIGNOFF PASS eqrx: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` in about 16 minutes with ``-j 6``, and its
record check found all 16 items within 2% of ``runs/signoff.csv`` of
7c7158e. Among its figures: clock_power_mw 12.44, the slowest register
clock pin at typical 71.8 ps, port skew at most 0.097 ns, static IR drop
0.13% (VDD) and 0.10% (VSS), coverage 98.9% of lines and 98.2% of branches,
mutants 27 of 30 and 18 of 20 with the same survivors as before, and the RTL
check left 67 of 25,151 points to random simulation, as in the earlier
runs.

The sign-off run of ``make signoff`` gave ``SIGNOFF PASS eqrx: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record``. Its drc group,
which alone runs the kit's extra rules, took 5,406 s and found no marker.
Its ``--record`` rewrote ``runs/signoff.csv`` with the content that
7c7158e commits, and ``make -k checks`` at its end passed every own check.
``make signoff`` ended with status 0 after 3 h 3 min, 1 h 33 min of it the
sign-off run. CI (``.ci/run``) passed on 522c303, which changes the
integration notes, two hand-off scripts and the ECO stage's default thread
count.

Own checks
~~~~~~~~~~

At the end of ``make signoff`` the clock slew check passed in both modes
with the slowest clock pin at 119.4 ps at slow
(``u_survivor/g_port[1].u_port/u_gate/u_cell/CLK``), and at 130.6 ps when
given sign-off's slow extraction instead of the ECO stage's. The floorplan
check passed with every region at 55.8 to 57.8% and 59.6% of the core. The
other own checks passed there too: no X or Z on the control outputs after
any reset on the RTL and the final netlist, all ten chains shifting at 40 ns
with no mismatch (7,851 of 7,851 scan flip-flops on the chains), and no
TM2.bR violation.

Worst paths
~~~~~~~~~~~

The worst setup path at slow runs from the equalizer's slot phase to a
tap's coefficient register. Its last gate, an ``sg13g2_nand3_1``, drives
0.12 pF at 1.57 ns of transition (excerpt of the sign-off report, func
mode)::

    Startpoint: u_equalizer/slot_phase[0]$_DFF_PN0_
    Endpoint: u_equalizer/g_tap[7].u_tap/coef[6]$_DFF_PN0_
         7   78.5878    0.0516    0.1693    1.9630 ^ clock_leaf_1385/X (sg13g2_buf_16)
         2   43.9220    0.2896    0.5230    2.4888 ^ u_equalizer/slot_phase[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1  115.4838    1.5664    1.2705    8.3356 v u_equalizer/g_tap[7].u_tap/_5500_/Y (sg13g2_nand3_1)
                        1.5673    0.0336    8.3692 v u_equalizer/g_tap[7].u_tap/coef[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                        0.0568    0.0024    9.3078 ^ u_equalizer/g_tap[7].u_tap/coef[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6608    8.4969   library setup time
                                            0.1276   slack (MET)

The worst hold path at fast ends on a survivor bank's address pin, whose
clock leads the registers that drive it by design (floorplan notes, Clock
tree)::

    Startpoint: u_survivor/g_port[3].u_port/q[3]$_DFF_PN0_
    Endpoint: u_survivor/u_bank3/u_macro
                        0.0370    0.0005    0.7927 ^ u_survivor/g_port[3].u_port/q[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         1   27.9854    0.0312    0.0879    1.0510 ^ u_survivor/u_bank3/wire4228/X (sg13g2_buf_4)
                        0.0422    0.0027    1.0538 ^ u_survivor/u_bank3/u_macro/A_ADDR[3] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                        0.0225    0.0002    0.7009 ^ u_survivor/u_bank3/u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.3191    1.0163   library hold time
                                            0.0375   slack (MET)

The ECO stage estimates that pin at +0.067 ns after each repair, and each
new extraction reads +0.037 ns again, so its margin of 0.05 ns is not
reached there.

Hand-off views and tree cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o eco handoff`` wrote the nine views in 41 s, and the integration
notes take their model figures from them (``scripts/flow/model_figures.py``).
That script now reads each output's clock-to-output table at the pin's own
capacitance plus the constraints' 20 fF, as a chip's timing does: the
models give the net inside the block as the pin's capacitance (36.8 fF for
mac_valid at slow), and ``sta`` on the slow model with a 20 fF load reads
2.855 ns for mac_valid, the figure of the table. Read at 20 fF alone, as
before, the table gave 2.693 ns, which is where the earlier cut's 0.197 ns
gap to flat timing came from. Against timing of the layout itself
(``scripts/flow/views.tcl`` with ``PORT_PATHS``: 2.906 ns at slow and
1.199 ns at fast) the model is 0.051 and 0.021 ns short for mac_valid, and
for reg_ack 0.021 and 0.009 ns long (1.485 and 0.608 ns flat).

``python3 scripts/macro_map.py --netlist`` on the ECO netlist counts 2,115
tree cells, all of them cells of the mapping table: 561 ``sg13g2_buf_2``
(515 pads), 705 ``sg13g2_buf_4``, 553 ``sg13g2_buf_8`` and 296
``sg13g2_buf_16`` (6 trunk).

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ================  ================  ================  ==============
Target                                             Release 1.0       5f6e83d           Release 1.1       Limit
=================================================  ================  ================  ================  ==============
power on the workload, typical (mW)                63.6              51.5              51.5              at most 57.0
clock_power_mw of sign-off (mW)                    23.6              12.5              12.4              at most 14.0
clock tree cell area (um2)                         103,114           41,720            41,793            at most 60,000
clk_core spread at the registers, slow (ns)        0.547             0.308             0.183             at most 0.30
clk_core latest register, slow (ns)                2.940             2.180             2.100             at most 2.2
hold delay cells                                   2,277             85                118               at most 800
of them on scan inputs                             1,641             12                12                at most 200
largest region fill, final layout                  66.6%             57.8%             57.8%             at most 60%
slowest clock pin, slow, ECO extraction (ps)       not bounded       126.3             119.4             at most 150
setup at slow, hold at fast (ns)                   +0.078, +0.102    +0.110, +0.057    +0.128, +0.037    no negative
cell area, sign-off (um2)                          1,195,100         1,095,950         1,096,660
wire length (m)                                    3.70              3.52              3.52
=================================================  ================  ================  ================  ==============

Every target is met. The hold delay cells rose from 85 to 118: 47 chains
end on SRAM data pins against 17 in the earlier cut, and 30 on SRAM
address pins against 27, while the other loads kept their counts. Why the
banks' data pins took 30 more was not traced. Hold at fast has 0.020 ns
less slack than in the earlier cut.

Earlier cut: 5f6e83d
--------------------

The earlier cut of release 1.1 was commit 5f6e83d, with the flow of f2346be.
Its RTL, bench, outline and limits are those of release 1.0. Against
4dce339, whose release run is recorded below, the CTS stage puts each clock
gate back beside its buffer after legalization, the clk_core trunk is routed
at twice the width and spacing on Metal3 to Metal5, and the ECO stage names
its input buffers without bus brackets (runs, "Designed clock tree",
"Clock-path slew on the extraction"). From f2346be to 5f6e83d only
``runs/signoff.csv`` and ``signoff/pending`` changed.

The run followed the steps of the first release run below: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of f2346be with an empty build
folder; once the ECO layout was written, two ``--only ... --record`` runs
in a second clone on the same build folder for ``runs/signoff.csv``, and the
own clock-slew and floorplan checks in a third; ``signoff run
signoff/eqrx.toml --release -j 6`` in a fresh clone of 5f6e83d on the same
build folder; and ``make -o eco handoff`` there.

.. image:: layout_5f6e83d.png
   :width: 800

.. image:: clock_tree_5f6e83d.png
   :width: 800

Build and sign-off
~~~~~~~~~~~~~~~~~~

The flow reached the ECO stage's GDS in about 60 minutes with detailed route
at 0 violations. Global route repaired setup to its 0.1 ns margin and hold
with 4 cells. The ECO stage's first extraction read +0.118 ns of setup at
slow and +0.059 ns of hold at fast, with 12 slew and 4 capacitance misses;
one round (43 cells, 34 nets rerouted) repaired them, and the second
extraction read +0.110 ns and +0.057 ns with nothing to repair.

The release run gave ``SIGNOFF PASS eqrx: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` in 19.5 minutes with ``-j 6``, and its
record check found all 16 items within 2% of ``runs/signoff.csv`` of
5f6e83d. Among its figures: the slowest register clock pin at typical is
67.8 ps, port skew at most 0.162 ns, static IR drop 0.13% (VDD) and 0.11%
(VSS), coverage 98.9% of lines and 98.2% of branches, mutants 27 of 30 and
18 of 20 with the same survivors as before, and the equivalence check left
67 of 25,151 points to random simulation, as in the first release run.

The sign-off run of ``make signoff`` gave ``SIGNOFF PASS eqrx: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record``. Its drc group,
which alone runs the kit's extra rules, took 6,841 s and found no marker.
Its ``--record`` rewrote ``runs/signoff.csv`` with the content that
5f6e83d commits, and ``make -k checks`` at its end passed every own check
(reset propagation on RTL and final netlist, the scan shift, clock slew,
TopMetal2 spacing and the floorplan on the final layout). ``make signoff``
ended with status 0 after 2 h 54 min. CI (``.ci/run``) passed on the
commit that records this release.

Own checks
~~~~~~~~~~

On the ECO layout, before the sign-off run ended, the clock slew check
passed in both modes with the slowest clock pin at 126.3 ps at slow
(``clock_branch_1427/A``), and at 136.2 ps when given sign-off's slow
extraction instead of the ECO stage's. The floorplan check passed with every
region at 55.8 to 57.8% and 59.6% of the core. The other own checks
(``make -k check-xprop check-xprop-final check-scan check-tm2``) passed
there too: no X or Z on the control outputs after any reset on the RTL and
the final netlist, all ten chains shifting at 40 ns with no mismatch (577,
901 to 905 and 55 flip-flops), and no TM2.bR violation.

Worst paths
~~~~~~~~~~~

The worst setup path at slow runs from a survivor read select through the
traceback's state logic. Two cells on it drive 0.15 and 0.09 pF at 1.4 and
0.8 ns of transition (excerpt of the sign-off report, func mode)::

    Startpoint: u_survivor/read_sel[1]$_DFFE_PN0P_
    Endpoint: u_traceback/state[0]$_DFFE_PN0P_
         1   17.7558    0.0715    0.1369    0.9840 ^ clock_pad_94/X (sg13g2_buf_2)
         4   94.6523    0.0566    0.1417    1.9819 ^ clock_leaf_1297/X (sg13g2_buf_16)
         2    8.9832    0.0739    0.3624    2.3565 v u_survivor/read_sel[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1  149.3825    1.3866    1.1946    5.5641 v u_survivor/_1048_/Y (sg13g2_nand2_1)
         1   93.7532    0.8469    1.1002    6.6643 ^ u_survivor/_1049_/Y (sg13g2_nor2_2)
                        0.1135    0.0003    8.6678 v u_traceback/state[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                        0.0805    0.0016    9.3223 ^ u_traceback/state[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                            0.1100   slack (MET)

The worst hold path at fast again ends on a survivor bank's data pin::

    Startpoint: u_survivor/u_write23/q[24]$_DFF_PN0_
    Endpoint: u_survivor/u_bank2/u_macro
                        0.0359    0.0004    0.7993 ^ u_survivor/u_write23/q[24]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         1   32.1919    0.0374    0.1285    1.1599 ^ u_survivor/u_bank2/wire4057/X (sg13g2_buf_4)
                        0.0515    0.0041    1.1641 ^ u_survivor/u_bank2/u_macro/A_DIN[24] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                        0.0221    0.0002    0.6970 ^ u_survivor/u_bank2/u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.3750    1.1071   library hold time
                                            0.0569   slack (MET)

Hand-off views and tree cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o eco handoff`` wrote the nine views in 72 s, and the integration
notes take their model figures from them (``scripts/flow/model_figures.py``).
``python3 scripts/macro_map.py --netlist`` on the ECO netlist counts 2,107
tree cells, all of them cells of the mapping table: 553 ``sg13g2_buf_2``
(507 pads), 705 ``sg13g2_buf_4``, 553 ``sg13g2_buf_8`` and 296
``sg13g2_buf_16`` (6 trunk).

Release 1.0 against this cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ================  ================  ================  ==============
Target                                             Release 1.0       4dce339           Release 1.1       Limit
=================================================  ================  ================  ================  ==============
power on the workload, typical (mW)                63.6              51.4              51.5              at most 57.0
clock_power_mw of sign-off (mW)                    23.6              12.4              12.5              at most 14.0
clock tree cell area (um2)                         103,114           41,276            41,720            at most 60,000
clk_core spread at the registers, slow (ns)        0.547             0.225             0.308             at most 0.30
clk_core latest register, slow (ns)                2.940             2.193             2.180             at most 2.2
hold delay cells                                   2,277             102               85                at most 800
of them on scan inputs                             1,641             11                12                at most 200
largest region fill, final layout                  66.6%             57.8%             57.8%             at most 60%
slowest clock pin, slow, ECO extraction (ps)       not bounded       157.6             126.3             at most 150
setup at slow, hold at fast (ns)                   +0.078, +0.102    +0.106, +0.048    +0.110, +0.057    no negative
cell area, sign-off (um2)                          1,195,100         1,095,650         1,095,950
wire length (m)                                    3.70              3.52              3.52
=================================================  ================  ================  ================  ==============

This cut misses one target: clk_core's spread at slow is 0.308 ns,
8 ps over the bound. The wide trunk rule speeds the far end of the trunk,
where the west and equalizer branches tap it, but the balancing measures
arrivals on placement parasitics, which do not see the rule. On that
estimate the spread was 0.164 ns, and the earliest registers ended 0.096 ns
earlier on the extraction than in the build of 4dce339 (1.872 against
1.968 ns), while the latest moved 13 ps. The build of 4dce339 met the spread
(0.225 ns) but failed the clock-path slew bound. Release 1.1 corrects the
balancing for that error (runs, "Designed clock tree", "Balancing on
measured offsets").

First release run: 35d06a4
--------------------------

Commit 35d06a4 has the flow of 4dce339: the designed clock network (runs,
"Designed clock tree"), the scan chains reordered after it, and a hold
margin of 0.08 ns. From 4dce339 to 35d06a4 only the README, a run record
and ``runs/signoff.csv`` changed.

The release run was made with the default thread counts (``NUM_CORES=8``,
``ECO_THREADS=12``, ``SIGNOFF_CORES=8``):

1. In a fresh clone of 4dce339 whose build folder was a link to an empty
   cache folder, ``make signoff SIGNOFF_ARGS=--record`` built the layout
   from synthesis to GDS, ran the ECO stage and the whole sign-off run with
   ``--record``, and then the own checks (``make -k checks``).
2. Once the ECO layout was written, and beside that sign-off run, two
   ``signoff run --only ... --record`` runs in a second clone of 4dce339 on
   the same build folder (every group that yields a recorded figure, then
   placement and goals for the area figures) wrote the 14 figures of
   ``runs/signoff.csv``, and 35d06a4 commits them.
3. ``signoff run signoff/eqrx.toml --release -j 7 --out
   build/signoff/release`` ran in a fresh clone of 35d06a4 whose build link
   points to the same cache folder, beside the sign-off run of step 1.
4. ``make -o eco handoff`` in that clone wrote the hand-off views from the
   ECO layout.

.. image:: layout_35d06a4.png
   :width: 800

.. image:: clock_tree_35d06a4.png
   :width: 800

Build
~~~~~

The build took 53 minutes from an empty folder to the ECO stage's GDS, on
a machine faster than that of release 1.0, so the times below are not
comparable with that record's.

=====================  ==========  ===========================================
Stage                  Time (s)    Note
=====================  ==========  ===========================================
synthesis              34
floorplan              17
global placement       312
resize, detailed       163
placement
clock tree             84          1,600 tree buffers placed, 458 pads, 92
                                   hold delay cells
global route           225         no overflow, setup met with its 0.1 ns
                                   margin, 8 more hold delay cells
detailed route         1,468       0 violations
final report, GDS      120
ECO stage              601         two extractions, one repair round, with
                                   its report and GDS
=====================  ==========  ===========================================

=====  ================  ===========  =====  ============
Round  Setup, extracted  Hold (fast)  Cells  Nets rerouted
       (slow, ns)        extracted    added
=====  ================  ===========  =====  ============
1      -0.283 (3)        +0.050       43     38
2      +0.106            +0.048
=====  ================  ===========  =====  ============

The first extraction also read 12 slew and 3 capacitance misses. The worst
setup path ran through an ``sg13g2_o21ai_1`` in the equalizer's normalizer
that drove a 0.17 pF net at 2.47 ns of transition; repair_design buffered
it, and the second round had nothing to repair.

Sign-off
~~~~~~~~

Both runs gave SIGNOFF PASS for eqrx on the same layout. The release run
took 16 minutes with ``-j 7``. It applies the release bars, under which no
open item may stand, and leaves out the kit's extra DRC rules, as the
command does for a release of over 10,000 cells. Its record check compared
its figures with ``runs/signoff.csv`` of 35d06a4, and all 16 items lay
within 2%. The ``--record`` run of step 1 rewrote that file with the same
content (compared line by line).

====================  ==================  ==================  =========================================
Check                 make signoff        --release           Figure or note
====================  ==================  ==================  =========================================
lock, design, size    PASS                PASS
structure, rtl        PASS                PASS
bench                 PASS                PASS                17 of 17 items
gatesim               PASS                PASS                24 of 24 items
equiv                 PASS                PASS                with scan_en = 0; in the release run 67
                                                              of 25,151 points rest on 20,000 random
                                                              cycles
crossings             PASS                PASS                13 of 13
coverage              PASS                PASS                98.9% of lines, 98.2% of branches
mutants               PASS                PASS                27 of 30 (all), 18 of 20 (control)
placement, macros     PASS                PASS
grid, routing         PASS                PASS                no router violation
antenna, lvs          PASS                PASS
parasitics, corners   PASS                PASS
slack                 PASS                PASS                setup +0.106 ns (func, slow), hold
                                                              +0.048 ns (fast), hold in shift
                                                              +0.048 ns
clocks                PASS                PASS                slowest clock pin 63 ps at typical
                                                              (against 107 ps in release 1.0), port
                                                              skew at most 0.116 ns (shift, slow)
electrical            PASS                PASS
sdc, constrained      PASS                PASS
exceptions            PASS                PASS                15 exceptions on 48,168 endpoints
power                 PASS                PASS                51.4 mW on the workload (typical), of
                                                              it 12.4 mW in the clock network
ir                    PASS                PASS                0.13% (VDD), 0.10% (VSS), ideal supplies
                                                              at the TopMetal2 pins
drc                   PASS                PASS                no marker; extra rules only in the run of
                                                              make signoff (5,489 s); density and SRAM
                                                              insides not checked
goals                 PASS                PASS                die 2,664,692 um2 (goal 2,665,000)
record                N/A (written)       PASS                16 of 16 within 2%
====================  ==================  ==================  =========================================

The verdicts were ``SIGNOFF PASS eqrx: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` and ``SIGNOFF PASS eqrx: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (release).

Worst paths
~~~~~~~~~~~

The worst setup path at slow ends on a clock gate's enable in the receive
back end. It starts at an equalizer register behind the copy gate, whose
branch is six stages deep, and the gate's own clock arrives early through
four pads (excerpt of the sign-off report, func mode)::

    Startpoint: u_equalizer/ref_seq[14]$_DFF_PN0_
    Endpoint: u_rx_back/g_entry[0].u_start_gate/u_cell
              (rising clock gating-check end-point clocked by clk_core)
         2  135.6552    0.0703    0.1367    0.1603 ^ clock_trunk_1467/X (sg13g2_buf_16)
         4  198.8402    0.1011    0.2675    0.8602 ^ clock_branch_1428/X (sg13g2_buf_16)
         1    5.3308    0.0548    0.2083    1.0685 ^ u_equalizer/u_copy_gate/u_cell/GCLK (sg13g2_slgcp_1)
         8   35.7395    0.0790    0.1861    2.0900 ^ clock_leaf_821/X (sg13g2_buf_4)
         3   88.7197    0.5661    0.7357    2.8262 ^ u_equalizer/ref_seq[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7  113.1664    0.7173    0.7591    3.5853 ^ fanout4684/X (sg13g2_buf_1)
         1  110.9123    1.0320    0.9400    5.5517 v u_rx_back/_0824_/Y (sg13g2_nand2_1)
         2   71.1686    0.8146    1.0040    6.5556 ^ u_rx_back/_0825_/Y (sg13g2_nor3_2)
                        0.3334    0.0105    8.2282 v u_rx_back/g_entry[0].u_start_gate/u_cell/GATE (sg13g2_slgcp_1)
                                            8.2282   data arrival time
                        0.0597    0.0008    8.7970 ^ u_rx_back/g_entry[0].u_start_gate/u_cell/CLK (sg13g2_slgcp_1)
                                 -0.2939    8.3346   library setup time
                                            0.1064   slack (MET)

Three cells on it drive about 0.1 pF each at 0.7 to 1.0 ns of transition
(an ``sg13g2_buf_1`` fanout buffer, a ``sg13g2_nand2_1`` and a
``sg13g2_nor3_2``), which repair left as they are since the path meets
timing.

The worst hold path at fast ends on a survivor bank's data pin, whose
clock leaf leads the register that drives it by 0.093 ns::

    Startpoint: u_survivor/u_write23/q[1]$_DFF_PN0_
    Endpoint: u_survivor/u_bank2/u_macro
                        0.0252    0.0012    0.7948 ^ u_survivor/u_write23/q[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   69.2855    0.1518    0.2232    1.0180 v u_survivor/u_write23/q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1   28.4479    0.0293    0.1028    1.1209 v u_survivor/u_bank2/wire4069/X (sg13g2_buf_4)
                        0.0398    0.0029    1.1238 v u_survivor/u_bank2/u_macro/A_DIN[1] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                        0.0221    0.0002    0.7018 ^ u_survivor/u_bank2/u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.0500    0.7518   clock uncertainty
                                  0.3383    1.0754   library hold time
                                            0.0483   slack (MET)

Own checks
~~~~~~~~~~

``make -k checks`` ran at the end of ``make signoff``. Every check passed
but the clock slew check, so ``make signoff`` ended with status 2:

* reset propagation in four states, on the RTL and on the final netlist
  (``xprop_reset: PASS, no X or Z on the control outputs after any reset``);
* the scan shift through all ten chains at 40 ns (577, 901 to 905 and 55
  flip-flops, 7,851 in all, no mismatch);
* the TopMetal2 spacing check (16 straps wider than 5 um, no TM2.bR
  violation);
* the floorplan check on the final layout (every region under 60%, all ten
  chains traced);
* the clock slew check failed. It now has the 150 ps clock-path bound of
  both modes' constraints to hold, and on the ECO stage's extraction it
  read::

      over: u_viterbi/g_pair[0].g_lower.u_pair/u_gate/u_cell/GCLK rise 0.1575 ns > 0.150 ns, clk_core, slow
      over: clock_branch_211/A rise 0.1576 ns > 0.150 ns, clk_core, slow
      clk_core   slow     0.150   22984     0.1576  clock_branch_211/A
      clock_slew mode func: 2 pin transitions over the limit

  Run again on sign-off's slow extraction, it reads four pins over, up to
  165.8 ps on the same net, and the far ends of two trunk segments
  (``clock_trunk_1464/A`` at 154.7 ps and ``clock_branch_1428/A``, a branch
  driver on the trunk, at 154.4 ps). The gate stands 68 um from the
  ``sg13g2_buf_8`` that it drives: legalization moved 33 of the 232 gates
  more than 20 um from their buffers, up to 73 um. The sign-off command's
  electrical check passed, and its slew report at slow names the cells' and
  SRAMs' limits and no clock-path bound. Its clocks check reads only the
  register clock pins, at typical.

``make signoff`` ended after 2 h 25 min.

Hand-off views
~~~~~~~~~~~~~~

``make -o eco handoff`` wrote the nine views in 41 s, and they are byte for
byte those that the same command wrote from the build folder of step 1
before the release run. In these views (``scripts/flow/model_figures.py``)
clk_core's model latency is 1.396 to 2.036 ns at slow and 0.618 to 0.910 ns
at fast, and the clk_core pin reads 17.3 fF at slow, since the trunk's first
buffer now stands at the pin, against 246.7 fF in release 1.0.

``python3 scripts/macro_map.py --netlist`` on the ECO netlist counts 2,058
tree cells, all of them cells of the mapping table:

=================  =====  ==========================================
Cell               Count  Roles
=================  =====  ==========================================
``sg13g2_buf_2``   504    458 pads, 24 branch, 22 leaf
``sg13g2_buf_4``   705    173 branch, 532 leaf
``sg13g2_buf_8``   553    96 branch, 457 leaf
``sg13g2_buf_16``  296    6 trunk, 224 branch, 66 leaf
=================  =====  ==========================================

The 232 clock gates (``sg13g2_slgcp_1``) come from synthesis and keep their
names.

Release 1.0 against this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ================  ================  ==============
Target                                             Release 1.0       35d06a4           Limit
=================================================  ================  ================  ==============
power on the workload, typical (mW)                63.6              51.4              at most 57.0
clock_power_mw of sign-off (mW)                    23.6              12.4              at most 14.0
clock tree cell area (um2)                         103,114           41,276            at most 60,000
clk_core spread at the registers, slow (ns)        0.547             0.225             at most 0.30
clk_core latest register, slow (ns)                2.940             2.193             at most 2.2
hold delay cells                                   2,277             102               at most 800
of them on scan inputs                             1,641             11                at most 200
largest region fill, final layout                  66.6%             57.8%             at most 60%
setup at slow (ns)                                 +0.078            +0.106            no negative
hold at fast (ns)                                  +0.102            +0.048            no negative
cell area, sign-off (um2)                          1,195,100         1,095,650
wire length (m)                                    3.70              3.52
=================================================  ================  ================  ==============

The clock figures come from ``scripts/flow/clock_table.py`` on sign-off's
extraction and per-instance power of each release run, and the others from
sign-off's report. Release 1.0 counts 1,641 delay cells on scan inputs
where its first description gave 1,612: the script follows each chain of
delay cells to the pins that it reaches.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules ran only in the sign-off run of ``make
  signoff``, and density and the SRAMs' insides in neither run.
* Whether the placement databases of this build are identical to those of
  release 1.0 was not compared, since the earlier build folders were lost;
  those of 629bebb were, by checksum, and 4dce339 changes nothing before
  the clock tree.
* The latest clk_core register is 7 ps inside its bound. Nothing in the
  flow holds that margin, so a change before the tree can move it past
  2.2 ns.
