Clean build of the frozen RTL
=============================

``make signoff NUM_CORES=8`` was run in a fresh clone of commit 651015d,
with its build folder empty: synthesis, floorplan, scan insertion,
placement, clock tree, routing and GDS, then the whole sign-off run and the
project's own checks. The RTL is that of d0b0251, which added the per-unit
core reset register, and the flow carries the Metal5 strap and repair margin
changes of the same commits. Before the sign-off step the clone was brought
to a later commit that changed only the sign-off configuration, the own
checks and documents, none of which the flow reads.

Floorplan and placement
-----------------------

The die is 3,258.785 by 817.695 um (2,664,692 um2, 3.99:1), from a core at
52% starting utilization and a 4:1 aspect ratio.

=======================  ================  ==============
Figure                   Global placement  After repair
=======================  ================  ==============
core utilization         55.6%             57.8%
west region              59.5%             62.1%
equalizer region         59.1%             62.6%
decoder region           49.4%             54.2%
port region              48.5%             51.7%
=======================  ================  ==============

Timing of ``3_place.odb`` from ``scripts/flow/report_timing.tcl`` (both
corners, placement parasitics, ideal clocks, the specification's
uncertainty and derates)::

    slow setup: WNS 0.012 ns, TNS 0.00 ns, 0 failing endpoints
    slow hold: WNS -0.255 ns, TNS -5.44 ns, 46 failing endpoints
    fast setup: WNS 2.719 ns, TNS 0.00 ns, 0 failing endpoints
    fast hold: WNS -0.102 ns, TNS -2.17 ns, 44 failing endpoints

       0.012  u_equalizer/slot_phase[0]   -> u_equalizer/g_tap[1].u_tap/coef[6]
       0.018  u_equalizer/u_norm/shift[2] -> u_equalizer/g_broadcast[1].eps_b[8]
       0.019  u_equalizer/g_tap[3].u_tap/sample[6] -> .../g_tap[3].u_tap/product[18]

Setup is met at placement, against -0.466 ns for a608713, with the setup
margin of 0.1 ns in the repair. The hold misses are SRAM pins with ideal
clocks, which the clock-tree stage repairs. The floorplan check fails after
repair, as before, on the west and equalizer regions (62.1% and 62.6%
against at most 60%); the cells are about 1.6 times the planned area.

Clock tree, route and sign-off of the routed layout
---------------------------------------------------

The tree took 786 s with its repair, which added 1,397 hold buffers with the
hold margin of 0.15 ns (458 with 0.05 ns on a608713); setup read -0.46 ns
after it. Global routing had no overflow (Metal2 at 41.8%, Metal3 at 48.6%
of their resources). Its repair reached -0.076 ns before the last
incremental route, after which the stage's report read -1.85 ns, all on the
Viterbi unit's path-metric read select. Detailed routing ended with no
violation after one antenna round (40 violations, one left), and the flow's
final report read WNS -3.24 ns, TNS -51.31 ns.

Insertion delay and spread from ``scripts/flow/clock_report.tcl`` (the
flow's parasitics; six clk_core register clock pins have no arrival in that
report and are left out):

=========  ======  ===================  =======  ======================
Clock      Corner  Insertion (ns)       Spread   Port registers from
                                        (ns)     the mean (worst, ns)
=========  ======  ===================  =======  ======================
clk_core   slow    2.603 to 3.369       0.766    -0.058 (mac_valid)
clk_core   typ     1.706 to 2.189       0.483    -0.051
clk_core   fast    1.199 to 1.533       0.334    -0.034
clk_afe    slow    1.052 to 1.271       0.219    -0.127
clk_reg    slow    0.817 to 0.885       0.068    -0.037
=========  ======  ===================  =======  ======================

The whole sign-off run (``signoff run signoff/eqrx.toml``, started by
``make signoff``) on this base layout:

====================  ========  =================================================
Check                 Result    Figure or first failure
====================  ========  =================================================
lock                  PASS      limits equal to the locked ones
design, size, bench   PASS      17 bench items
structure, placement  PASS
equiv, rtl            PASS
crossings             PASS      13 of 13, with the new entries
coverage              PASS
mutants               PASS      survivors: 4 of 30 (all), 2 of 20 (control)
gatesim               PASS      24 runs
grid, macros          PASS
routing               PASS      the Metal5 short is gone
lvs                   PASS
antenna, parasitics   PASS
power                 PASS      65.6 mW on the workload (typical corner)
ir                    PASS      0.12% per rail (supplies at the TopMetal2 pins)
clocks                FAIL      clock pin slew 171 ps at typical (limit 150),
                                one pin, u_survivor/read_done[0]
electrical            FAIL      slew 3.85 ns on a Viterbi net (limit 2.507),
                                8 pins over 300 fF, two clock buffers with
                                fanout 16 (limit 8)
slack                 FAIL      setup -4.119 ns (func, slow), 82 endpoints
sdc, constrained      PASS
exceptions, corners   PASS
drc                   PASS      no violation (6,419 s); density not checked
goals                 PASS      bench_cycles_per_kchip 4,000
record                ERROR     no runs/signoff.csv yet
====================  ========  =================================================

The verdict was ``SIGNOFF FAIL eqrx (not signed off): 26 passed; failed:
slack, clocks, electrical, record``. ``make signoff`` then ran the own
checks and exited 1. By then the clone had moved to a commit whose
Makefile points them at the eco variant, so they ran on that layout (see
below).

Hold passes in both modes at every corner (+0.186, +0.079 and +0.002 ns at
slow, typical and fast). Setup passes at the typical (+0.94 ns) and fast
corners and in shift mode. The setup misses are one structure::

    u_viterbi/read_select[0] -> u_viterbi/u_acs/q[23]                 -4.1190 ns
     7  259.0599    1.3302    1.0415    4.4208 v u_viterbi/fanout6094/X (sg13g2_buf_1)
     8  150.7538    0.7740    0.9457    5.3665 v u_viterbi/fanout6093/X (sg13g2_buf_1)
     1  217.9903    3.8506    3.1521    9.5550 v u_viterbi/_3439_/Y (sg13g2_nand4_1)
     1   52.1707    1.2342    1.7700   11.3249 ^ u_viterbi/_3445_/Y (sg13g2_nor2_1)

A nand4_1 drives 218 fF, and the select is spread by single-drive fanout
buffers of about 1 ns each. Global routing's estimate put these nets far
lighter, so neither repair saw them. The new survivor of the mutants check
is the front sequencer's reset register output held at 1; the other five
are those of a608713.

ECO round on the routed layout
------------------------------

``make eco ECO_THREADS=8`` at commit f063087 ran ``flow/eco.tcl`` on the
base layout with the parasitics that sign-off had extracted from it, and
wrote the flow variant eco (32 minutes). It added 57 cells and rerouted
202 nets; the detailed route and one antenna round ended with no violation.
Its own report, on sign-off's parasitics for untouched nets and placement
estimates for changed ones::

    eco before slow setup wns -4.119 tns -146.546 hold wns 0.186 tns 0.000
    eco before fast setup wns 2.866 tns 0.000 hold wns 0.002 tns 0.000
    eco after slow setup wns 0.105 tns 0.000 hold wns 0.187 tns 0.000
    eco after fast setup wns 2.866 tns 0.000 hold wns 0.051 tns 0.000

The whole sign-off run on the eco variant (``signoff run signoff/eqrx.toml
-j 8 --record``):

==========================  ========  ==========================================
Figure                      Base      ECO round
==========================  ========  ==========================================
setup, func slow (ns)       -4.119    -0.432 (14 endpoints, TNS -1.578)
setup, func typ / fast      +0.94     +2.07 / +2.87
hold, slow / typ / fast     +0.186    +0.187 / +0.112 / +0.051
                            / +0.079
                            / +0.002
capacitance, slew misses    8, 3      0, 0
clock buffers of fanout 16  2         2
clock pin slew, typical     171 ps    169 ps (limit 150)
power on the workload       65.6 mW   65.6 mW
==========================  ========  ==========================================

DRC passes (6,151 s, density not checked), as do LVS, routing, antennas,
crossings, gatesim, equiv, rtl, coverage and mutants (27 of 30 and 18 of 20
caught). The verdict was ``SIGNOFF FAIL eqrx (not signed off): 26 passed;
failed: slack, clocks, electrical``. The ``--record`` option wrote the
run's figures to ``runs/signoff.csv``, which the sign-off tool generates and
which is committed as it wrote it.

The remaining setup misses are the Viterbi read select again: the nets that
the round rebuilt extract heavier than their placement estimates. The clock
misses were out of the round's reach, since it left the clock nets alone.
The project's own checks (``make -k checks``) pass on the eco variant:
xprop_reset on the RTL and the final netlist, scan_shift (10 chains, 100 bits
each), clock_slew (the SDC sets no clock-path limit) and tm2_spacing.

A second round, not adopted
---------------------------

The same script was run again on the eco variant, with the parasitics that
sign-off had extracted from it, as the flow variant eco2 (6 threads). For
this round only, a step split every clock net with more than eight loads,
or with a sink above 0.16 ns of slew at the slow corner, by moving its
farthest half of loads to a new sg13g2_buf_16 at their centroid. Four nets
were split, 19 cells added and 78 nets rerouted. A sign-off run without
drc, bench, coverage, mutants and gatesim gave:

===========================  ===========  ==========================================
Figure                       ECO round    Second round
===========================  ===========  ==========================================
setup, func slow (ns)        -0.432 (14)  -0.455 (18), now on the AFE FIFO to
                                          preamble detector path
gated clock roots' fanout    16           9 (the split left the root with eight
                                          loads and the new buffer)
clock pin slew, typical      169 ps       155 ps
routing, lvs, power, ir      pass         pass
===========================  ===========  ==========================================

The setup misses moved instead of closing, because the changed nets and the
moved clock arrivals are timed on placement estimates until they are
extracted, and the split counted its own buffer wrongly (a root of 16 loads
needs two new buffers). The step was taken out of ``flow/eco.tcl`` again,
so the committed stage is the one that made the eco variant. What remains
open is listed in ``signoff/pending``.
