Floorplan notes
===============

Oban-EQRX is laid out as a 4:1 strip in which the data flows from west to
east. The AFE pins, the FIFO and the preamble detector are placed at the west
end, the equalizer and carrier loop under the capture banks, the decoder
between the survivor banks, and the MAC link and register port at the east
edge beside their pins. The figures below come from the flow run at commit
543d006, which reached detailed placement. The flow scripts are unchanged
since, but the RTL has changed and has not been placed again.

Outline
-------

The core is sized for 52% utilization (``CORE_UTILIZATION``) by the
synthesized cells and the SRAMs, at an aspect ratio of 0.25. With A the
instance area divided by 0.52, the core is 2 sqrt(A) wide and sqrt(A)/2 high.
The run started from 1,371,790 um2 of instances (IFP-0103), so A is
2.638 mm2 and the core 3,248 by 812 um. On the site and row grid this becomes
3,247.68 x 808.92 um (6,766 sites by 214 rows of 3.78 um) at 52.2%. The flow
then removes the synthesis buffers, leaving 871,723 um2 of cells and
471,699 um2 of SRAM (51.1%). Scan replacement adds about 0.11 mm2 before the
grid is built and brings the core to 55.5%. The die adds ``CORE_MARGIN`` of
2 um on each side, with the core's lower left corner snapped to (2.40, 3.78)
um, and is 3,252.42 x 816.105 um (3.99:1). The margin keeps the rails and
Metal5 straps off the outline, so only the TopMetal2 straps reach it.

Macros
------

The survivor banks are placed in pairs from the east core edge, banks 0 and 1
on the north edge and banks 2 and 3 mirrored on the south edge. The capture
banks continue the north row westward over the equalizer region. Neighbours
are two keep-outs (2 x ``SRAM_KEEPOUT``, 20 um) apart, and every x is rounded
down to the 0.48 um track grid. Rows are cut 10 um short of each SRAM, so no
cell can be placed inside a keep-out or between two banks.

==========================  ========  ===========  =====  ====================
Instance                    Kit cell  Orientation  Edge   x (um)
==========================  ========  ===========  =====  ====================
u_capture/u_bank0/u_macro   256x32    R0           north  787.20 to 1,203.84
u_capture/u_bank1/u_macro   256x32    R0           north  1,224.00 to 1,640.64
u_survivor/u_bank0/u_macro  256x64    R0           north  1,660.80 to 2,445.28
u_survivor/u_bank1/u_macro  256x64    R0           north  2,465.28 to 3,249.76
u_survivor/u_bank2/u_macro  256x64    MX           south  1,660.80 to 2,445.28
u_survivor/u_bank3/u_macro  256x64    MX           south  2,465.28 to 3,249.76
==========================  ========  ===========  =====  ====================

The north row spans y = 693.92 to 812.70 um and the south row 3.78 to
122.56 um, and in both orientations the signal pins face the middle. The
capture ring is written and read by the equalizer, so its banks sit directly
over it. The survivor banks take 1,589 um of both long edges, which leaves the
full height free only west of x = 787 um.

A survivor bank's data pins are spread over its whole 784 um width, and the
wires of one survivor word reach more than 1,000 um from a register near the
middle of a pair. Each pair therefore has its own write register (u_write01
for banks 0 and 1, u_write23 for banks 2 and 3), and each bank its own DOUT
register (u_dout0 to u_dout3) with no logic before it, because the read access
leaves little of the 7.5 ns period. The macros' address and control inputs
need long hold times, and the rows beside the pins must leave room for hold
repair. None of these registers is in a region. At the run's placement the
DOUT registers have their centroids 37 to 56 um from their bank's keep-out,
but both write registers settled at x = 2,180 um, about 250 um from their
pins.

Regions
-------

``flow/regions.tcl`` sizes each region from the cell area of its own members
once the macros are placed. The west end and the equalizer region share the
room west of the survivor banks, and their common edge (x = 405.1 um) is
found by bisection so that both are equally full. The equalizer region is an
L that also takes the full height west of the capture banks. The decoder and
port regions fill the channel between the survivor rows' keep-outs
(y = 132.56 to 683.92 um) and are made wide enough for their members at 50%,
and at least 20 um. The decoder is centred on the survivor banks' span
(x = 2,455.4 um), and the port region ends at the east core edge.

==========  =========================================  =============================  ======
Region      Members                                    Boxes, x y x y (um)            Cells
==========  =========================================  =============================  ======
west        u_afe_fifo, u_preamble_detect, u_rx_front  2.4 3.8 405.1 812.7            9,321
equalizer   u_equalizer, u_carrier_loop, u_capture     405.1 3.8 1,650.8 683.9 and    39,113
                                                       405.1 683.9 777.2 812.7
decoder     u_viterbi, u_traceback                     2,212.3 132.6 2,698.5 683.9    5,331
port        u_mac_out, u_reg_port, u_reg_file          3,032.3 132.6 3,250.1 683.9    2,148
==========  =========================================  =============================  ======

The despreader, the receive back end, the survivor registers, the reset
synchronizers and the top-level cells belong to no region, and the first three
settled in the east band. The input power and normalization (u_norm) stays in
the equalizer region although it lies outside both loops. Its shift count
reaches the error broadcast registers through logic, and from the east band
that path missed by 1.2 ns at placement.

The regions act as fences in global placement only. ``flow/place.tcl``
removes them afterwards, so that repair buffers and the legalizer may use any
row. The boxes stay on the block as the property "region NAME", from which
the floorplan check (``make check-floorplan``) measures each region's fill
against a limit of 60%.

=====================  ==========  =========  ================  ============
Region                 Room (um2)  Floorplan  Global placement  After repair
=====================  ==========  =========  ================  ============
west                   325,735     59.3%      59.5%             62.0%
equalizer              895,186     59.3%      59.3%             62.3%
decoder                268,078     50.0%      49.3%             53.6%
port                   120,092     50.0%      48.2%             51.8%
core, cells and SRAMs  2,627,113   55.5%      55.5%             57.6%
=====================  ==========  =========  ================  ============

The equalizer region misses its goal of about 55% at placement. The west end
and the equalizer region hold 0.72 mm2 of cells after scan replacement in the
1.22 mm2 that the SRAMs leave them, so neither can start below 59.3%. The goal
was set on the first estimate of 0.55 mm2 of cells, and synthesis gave
0.87 mm2, about 1.6 times as much. After timing repair both regions exceed
60%, and the check fails on that placement.

Pins
----

Signal pins are placed on Metal3 on the short edges only, the AFE side
(afe_*, clk_afe, rst_afe_n, scan_afe_*) on the west edge and every other
signal pin on the east edge. ``flow/pins.tcl`` keeps them clear of every SRAM
and its keep-out. The west pins may use the full height (0 to 816.11 um), and
banks 1 and 3 limit the east pins to y = 132.56 to 683.92 um.

Power grid
----------

``flow/pdn.tcl`` builds one domain from three grids. The SRAMs' VDD! and
VDDARRAY! pins are joined to VDD and their VSS! pins to VSS. Pitch is given
per VDD and VSS pair, and spacing is the gap between the two straps of a pair.
The core and straps grids share the same TopMetal1 straps.

======  =========  ==========  ==========  ==========  ===========  ============
Grid    Layer      Direction   Width (um)  Pitch (um)  Offset (um)  Spacing (um)
======  =========  ==========  ==========  ==========  ===========  ============
core    Metal1     horizontal  0.44        rows        followpins
both    TopMetal1  vertical    2.2         75.6        13.6         35.6
core    TopMetal2  horizontal  10.0        100.0       20.0         40.0
straps  Metal5     horizontal  1.0         52.92       25.96        25.46
sram    Metal5     horizontal  1.8         20.0        5.0          8.2
======  =========  ==========  ==========  ==========  ===========  ============

The rails connect straight up to TopMetal1, and TopMetal1 to TopMetal2. The
8 TopMetal2 straps of each net run from the west to the east die edge and are
the block's supply pins. With 40 um between neighbours they are well clear of
the 5 um that TM2.bR requires beside lines wider than 5 um.

The Metal5 straps are narrow because signals are routed on Metal5 as well.
Each lies over a Metal1 rail of its own net (a pitch of 14 rows, VSS at the
core's bottom edge), clear of the other net's via stacks. They form a grid of
their own because inside the core grid pdngen takes Metal5 as the layer that
the rails must reach and stops with PDN-0179.

The sram grid covers every bank with a 1 um halo. Its Metal5 straps cross the
banks' Metal4 VDD!, VDDARRAY! and VSS! pins with a pair every 20 um, which
meets both the periphery and the array supply, and connect up to TopMetal1.
In the run pdngen could not insert four Metal5 to TopMetal1 vias on VDD at
x = 1,641.9 um (the east edge of u_capture/u_bank1), and the flow's
connectivity check still finds every VDD and VSS shape connected.

Clock tree
----------

clk_core and clk_reg enter at the east edge (clk_core at y = 133.04 um in the
run) and clk_afe at the west edge. Leaf buffers drive at most eight sinks
(``CTS_CLUSTER_SIZE``), and buffers on long clock wires are at most 100 um
apart (``CTS_BUF_DISTANCE``). ``flow/cts.tcl`` reads the constraints again
once the tree exists, because the port budgets count from the mean clock
arrival, and then repairs setup and hold with a hold margin of 0.05 ns.

At the run's placement the 7,206 clk_core flip-flops and the six SRAMs have
their centroid at x = 1,472 um, y = 373 um, about 1,780 um west of the
clk_core pin. No script places the root there or builds an unloaded feed from
the pin, and both are left to the tree builder. The 575 clk_afe registers lie
between x = 2 and 389 um and the 55 clk_reg registers between x = 3,015 and
3,233 um, so each of these clocks gets a small tree at its own end.

Status
------

With ideal clocks and placement parasitics, the run's repaired placement meets
setup at the slow corner (WNS 0.001 ns in func mode), and hold fails by up to
0.177 ns because it is repaired only after the clock tree. No clock tree has
been built on this placement (the one in the flow's results comes from an
earlier netlist). Routing has not been run, so the routability of the two
regions above 60% is not known, and the static IR drop has not been analysed.
