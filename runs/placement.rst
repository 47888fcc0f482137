First placement of the full design
==================================

The RTL of commit a608713 (TAPS = 8) was taken through synthesis, floorplan,
scan insertion and placement with ``make place NUM_CORES=8`` (the flow's own
setting is 4 threads). A 4-thread run of the CI flow in a fresh clone wrote a
global placement database with the same hash (0c5520508bf5) as this run. Timing was read with ``scripts/flow/report_timing.tcl`` on
``3_place.odb``: both corners, placement parasitics, ideal clocks, 5%
derates and the specification's uncertainty, in the func and shift modes.

Outline and density
-------------------

The die is 3,256.9 by 817.2 um (3.99:1), with the core at 55.6% after
global placement and 57.7% after timing repair. The floorplan check
(``scripts/flow/check_floorplan.py``) passes on the global placement and
fails on the repaired one, because two regions are above its 60% bound:

==========  ==================  =============
Region      Global placement    After repair
==========  ==================  =============
west        59.8%               62.3%
equalizer   58.6%               62.5%
decoder     49.4%               53.7%
port        48.5%               51.6%
==========  ==================  =============

The synthesized instances take 1.38 mm2 with the SRAMs, and the standard
cells alone about 1.6 times the plan's 0.55 mm2, while the room west of the
survivor banks grew less, so the equalizer region cannot start below about
59%. This is listed in the sign-off pending list.

Timing
------

::

    slow setup: WNS -0.466 ns, TNS -3.14 ns, 10 failing endpoints
    slow hold: WNS -0.206 ns, TNS -2.81 ns, 32 failing endpoints
    fast setup: WNS 3.254 ns, TNS 0.00 ns, 0 failing endpoints
    fast hold: WNS -0.092 ns, TNS -1.47 ns, 37 failing endpoints

All ten setup misses are the filter product of one tap, from
``u_equalizer/g_tap[3].u_tap/coef[3]`` to ``product[*]``: a 16 x 8 multiply
of about 30 logic levels in which the repair left a nand3_1 driving 38 fF
(0.53 ns). The other seven taps meet timing with the same logic, so the miss
follows the placement of that tap rather than its structure. A third setup
repair pass on this database, tried in a scratch session, made it worse
(-1.57 ns after legalizing) and was not adopted. The hold misses are SRAM
address and data pins with ideal clocks, which the clock-tree stage repairs.
Shift mode has 24.4 ns of setup slack.

An earlier run of the same flow on an intermediate version of the
pipelining changes reached +0.001 ns. That version was not committed, so the
figure is not reproducible and is not claimed.

=====================  =================  ==============
Figure                 Before pipelining  a608713
=====================  =================  ==============
slow setup WNS (ns)    -0.69              -0.466
worst stage            A x COS product    tap 3 product
=====================  =================  ==============

The figure before pipelining comes from the placement of commit 543d006's
RTL read with placement parasitics and no timing repair, so the two columns
differ in repair as well as in RTL.

Not done
--------

The target of -0.375 ns at placement is missed by 0.09 ns. The clock tree
of this run was still being built when this record was written, and routing
has not been run.
