Core fill: both layouts rebuilt by main's flow
==============================================

Release 1.5 filled the strip's core to 62.5% and the derivative's to
62.6%, against the floorplan check's 62%, and both dies stand at their
area limits. An area recovery run only in the ECO stage had reached 62.2%
on each (runs, "Release 1.5", Area recovery in the ECO stage). Main's flow
now takes the area out at three earlier stages, and both layouts were
built again from an empty folder with it.

Flow changes
~~~~~~~~~~~~

* The floorplan shares each SRAM's single-pin tie cells of one kind in
  runs of at most eight pins (``share_macro_ties`` in ``flow/area.tcl``,
  called by ``flow/floorplan.tcl``).
* The clock tree stage steps down the leaves that drive registers alone,
  one size at a time, while the tree's worst transition stays within its
  0.110 ns bound and none of the leaf's registers comes later than its
  clock's latest register (``flow/clock_balance.tcl``). The pads that
  balance the tree are placed after this step.
* The global routing stage runs the resizer's power recovery at the setup
  margin after its own repair, on the global routes' parasitics, and
  writes the route guides again (``flow/recover.tcl``, the stage's
  ``POST_GLOBAL_ROUTE_TCL``).

The recovery first ran ahead of the global routing stage's repair, on
placement parasitics. On a derivative built so (before the leaf step), it
recovered 4,788 um2, and the repair then added 818 cells, of which the
rebuffer cells took 6,750 um2, so the fill went from 61.65% at the clock
tree to 62.05% after global routing. It was moved after that repair.

Builds
~~~~~~

Both layouts were built side by side from an empty build folder at
03b1216 (the recovery's comment was reworded before the global routing
stage ran), 8 threads each::

    make eco ECO_THREADS=8
    make eco LAYOUT=2to1 ECO_THREADS=8

The synthesized netlist is release 1.5's (SHA-1 66f3d35a4c4d). The
stages' own lines::

    [INFO FLW-0903] 906 SRAM tie cells removed by sharing
    [INFO FLW-0955] clock leaves stepped down 414 times, 4922 um2
    [INFO FLW-0971] balanced 2 clk_core: 7713 registers, arrival 1.983 to 2.152 ns, spread 0.168 ns, SRAMs 1.556 to 1.611 ns
    [INFO FLW-0934] area recovery: 1393 cells downsized, 605 taken back, 4402 um2 recovered

and on the derivative::

    [INFO FLW-0955] clock leaves stepped down 452 times, 5091 um2
    [INFO FLW-0971] balanced 2 clk_core: 7735 registers, arrival 1.884 to 2.051 ns, spread 0.166 ns, SRAMs 1.480 to 1.558 ns
    [INFO FLW-0934] area recovery: 565 cells downsized, 224 taken back, 2081 um2 recovered

The global routing stage's repair inserted 980 buffers and upsized 1,843
cells on the strip (801 and 1,540 on the derivative) and ended with
setup violations on the global routes' parasitics, which read about
0.6 ns worse than an extraction. After the recovery the stage read
-0.71 ns on the strip and -0.46 ns on the derivative. Global routing had
no overflow on either layout.

Core fill by stage, counted on each stage's database as the floorplan
check counts it (every placed cell and SRAM, fillers left out, over the
core area):

==========================================  ==============  ==============
Stage database                              Strip           Derivative
==========================================  ==============  ==============
clock tree (4_cts)                          61.296%         61.436%
global route, after the recovery (5_1_grt)  61.751%         61.872%
detailed route (6_final of the base)        61.783%         61.906%
ECO stage (6_final of eco)                  not finished    62.220%
==========================================  ==============  ==============

By kind, the derivative's final layout holds the flip-flops (20.20
points), other synthesized cells (18.21), the SRAMs (17.92), fanout
buffers (2.05), the clock tree (1.49), wire repeaters (0.75), spares
(0.49), rebuffer cells (0.38), clock gates (0.29), the ECO stage's
slow-driver buffers (0.18), hold cells (0.08) and antenna diodes (0.06).
The ECO stage added 8,265 um2 (0.31 points), most of it in its first
round, which buffered 439 drivers with transitions over 0.8 ns.

Derivative ECO stage
~~~~~~~~~~~~~~~~~~~~

The stage met on its fourth extraction::

    eco round 1 extracted slow setup wns -0.023 tns -0.105 hold wns 0.261 tns 0.000
    eco round 1 cells added 622, nets to route 1286
    eco round 2 extracted slow setup wns 0.046 tns 0.000 hold wns 0.223 tns 0.000
    eco round 3 extracted fast setup wns 2.317 tns 0.000 hold wns 0.059 tns 0.000
    eco round 4 extracted slow setup wns 0.081 tns 0.000 hold wns 0.263 tns 0.000
    eco round 4 extracted fast setup wns 2.317 tns 0.000 hold wns 0.062 tns 0.000
    eco round 4 met 1: setup slow 1, hold slow 1, setup fast 1, hold fast 1, slew violations 0, capacitance violations 0, fanout violations 0, drivers over 1.00 ns 0

The own checks on the result, each run alone (``make check-NAME
LAYOUT=2to1``):

======================  ==========================================================
Check                   Result
======================  ==========================================================
check-floorplan-final   FAIL: core 62.220% (at most 62%), decoder region 60.004%
                        (at most 60%); west 56.8%, equalizer 57.3%, carrier
                        59.2%, port 53.9%
check-clock-slew        FAIL: clock_pad_147/A at 242.8 ps slow and 159.0 ps fast
                        (limit 150 ps), in both modes; every other clock pin within
check-scan              PASS, 10 chains
check-xprop-final       PASS
check-tm2               PASS
======================  ==========================================================

Sign-off's timing group on the same layout (``signoff run
signoff/eqrx_2to1_150.toml --only timing -j 6``, a partial run) passed all
eight checks::

    figures: period_ns=6.666 setup_slack_ns=0.080768 hold_slack_ns=0.062486 timed_endpoints=59898 exceptions=15 excepted_endpoints=51340 max_delays_ns=46.666
    SIGNOFF PARTIAL eqrx_2to1_150 (not signed off): 8 passed

Its electrical check passed on the layout whose clock pin the own check
reads at 242.8 ps, so only the own check holds the 150 ps clock-path
bound.

The clock pin over the limit is a balance pad of the gated clock of the
survivor read register u_dout2. Its branch driver, ``clock_branch_1531``
(sg13g2_buf_16 at x = 2,046 um), drives the pad at x = 1,088 um, about
960 um away, where the pad feeds ``clock_leaf_397``; the pad's
sg13g2_buf_2 input is the far end of that wire. The tree stage placed it
so (the pad and its nets are the same in 4_cts.odb). Release 1.5's
derivative read 146.7 ps at its slowest clock pin.

The derivative's final layout by unit (``scripts/flow/layout_image.py
--units`` on the stage's DEF):

.. image:: layout_core_fill_2to1.png
   :width: 640

So main's derivative layout misses three of its own checks where release
1.5 missed one. It keeps the core fill within 62.4%, and the decoder
region passes 60% by 12 um2.

Strip ECO stage
~~~~~~~~~~~~~~~

The strip's base layout read much worse setup on its first extraction
than the derivative's::

    eco round 1 extracted slow setup wns -0.597 tns -50.977 hold wns 0.235 tns 0.000
    eco round 1 extracted failing endpoints setup 199 hold 0, slew 40, capacitance 5

The worst path runs from ``u_equalizer/ref_seq[6]`` to
``u_rx_back/g_entry[1].above_start[1]``, through an sg13g2_nand4_1 whose
output reads 1.35 ns of transition on 0.07 pF, with the capture clock
0.12 ns ahead of the launch. The round's repair read -0.373 ns on its
estimate and added 715 cells. This stage was stopped in its first round's
routing, when four ECO runs shared the machine's 15 cores, so that the
runs below had them, and was started again from the routed database once
the derivative's stage had ended.

A copy of the strip's build first ran the stage with the area recovery
alone (``ECO_AREA_RECOVERY=1``), which recovered 2,143 um2 in round 1 and
was stopped for the run below. A second copy then ran the ECO stage with the area recovery
and the clock leaf step at 0.125 ns (``ECO_AREA_RECOVERY=1
ECO_LEAF_TRANSITION=0.125``), for a figure under 62%::

    eco round 1 clock leaves resized (steps, um2) 263 1813
    eco round 1 area recovery (downsized, taken back, um2) 934 446 2212
    eco round 1 repaired slow setup wns -0.289 tns -0.751 hold wns 0.234 tns 0.000
    eco round 1 cells added 717, nets to route 3311
    eco round 2 extracted slow setup wns -0.846 tns -8.287 hold wns 0.258 tns 0.000

The recovery removed the wires of 2,503 nets, and the round routed 6,372.
Round 2's worst path ends at ``u_viterbi/u_acs/q[22]``, through an
sg13g2_nor2_1 at 1.01 ns on 0.08 pF, with the capture clock 0.14 ns ahead
of the launch. The rounds then diverged::

    eco round 2 repaired slow setup wns -0.012 tns -0.012 hold wns 0.267 tns 0.000
    eco round 3 extracted slow setup wns -1.786 tns -14.928 hold wns 0.267 tns 0.000
    eco round 3 repaired slow setup wns -2.297 tns -18.921 hold wns 0.267 tns 0.000

Round 3's worst path is a tap multiplier of the equalizer, from
``u_equalizer/g_tap[1].u_tap/sample[1]`` to ``product[23]``, with 7.9 ns
of data path and the capture clock 0.18 ns ahead of the launch. The run
was stopped there, since its last round could not meet setup.

Strip clock tree
~~~~~~~~~~~~~~~~

On the strip's base layout, with the ECO stage's first extraction, the
clock slew check passed with 146.0 ps at ``clock_pad_12/A`` at slow
(release 1.5: 125.9 ps).

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Neither layout of main's flow is finished and passing its checks. The
  derivative's misses the core fill (62.220%), the decoder region
  (60.004%) and the clock slew (242.8 ps). The strip's ECO stage did not
  finish. The delivered layouts stay release 1.5's (cb95bbc).
* No whole sign-off run was made on either layout of main's flow, so
  neither has a recorded run with the kit's extra DRC rules. The
  derivative's timing group alone was run. The strip's 150 MHz grade still
  has no recorded verdict.
* The strip's default ECO stage, started again from the routed database
  after the derivative's stage had ended, was still in its first round's
  routing when the work stopped, and has no result.
* The derivative's ECO stage was also run with ``ECO_AREA_RECOVERY=1`` in
  a copy of its build (round 1: 1,239 cells downsized, 348 taken back,
  4,320 um2, repaired to +0.019 ns on its estimate, 1,620 nets left
  without a wire). It was stopped twice in its first round's routing to
  free cores, since the clock slew miss stands whatever the recovery
  takes, and has no result.
* ``make check-assertions`` failed once (``the bench build timed out after
  600 s``) while four ECO runs loaded the machine (load average 26 on 15
  cores), and passed when run again (12 runs, 24 s). ``check-xprop``
  passed.
* The strip's own checks were not run on a final layout, since it has
  none.
