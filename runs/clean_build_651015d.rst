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
