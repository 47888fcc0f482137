Floorplan notes
===============

Oban-EQRX is laid out as a 4:1 strip in which the data flows from west to
east. The AFE pins, the FIFO and the preamble detector are placed at the west
end, the equalizer under the capture banks, the carrier loop and despreader
at the west end of the channel between the survivor banks, the decoder in the
middle of that channel, and the MAC link and register port at the east edge
beside their pins. The figures up to placement come from the build of
commit 71e2c38 (runs, "Closure build"), unless a section names another run.
Release 1.0 (a73dd4d) rebuilt that layout from a clean checkout with
identical databases, and the flow of release 1.1 changes nothing before the
clock tree, so they stand for both releases. Release 1.2 places the spare
cells after global placement, and figures of the spares, the clock tree
and the final layout are those of release 1.2 where a section says so and
of release 1.1 elsewhere. Release 1.3 keeps the outline, macros, regions,
power grid, spare rule, clock network and repair scripts, at the 150 MHz
clocks; its figures are in the section Status.

Outline
-------

The outline was fixed at RTL freeze and is set in ``flow/config.mk``
(``DIE_AREA``, ``CORE_AREA``), so that a change of the netlist cannot move
it. It was derived from the frozen netlist. With A the instance area divided
by 0.52, a 4:1 core is 2 sqrt(A) wide and sqrt(A)/2 high. On the site and row
grid that gave a core of 3,253.92 x 808.92 um (6,779 sites by 214 rows of
3.78 um), from (2.40, 3.78) um, in a die of 3,258.785 x 817.695 um
(2,664,692 um2, 3.99:1). The margin keeps the rails and Metal5 straps off the
outline, so only the TopMetal2 straps reach it.

The build starts from 897,252 um2 of cells, once the synthesis buffers are
removed, and 471,699 um2 of SRAM (52.0% of the core). Scan replacement brings
the core to 56.6% before placement.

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
u_capture/u_bank0/u_macro   256x32    R0           north  793.44 to 1,210.08
u_capture/u_bank1/u_macro   256x32    R0           north  1,230.24 to 1,646.88
u_survivor/u_bank0/u_macro  256x64    R0           north  1,667.04 to 2,451.52
u_survivor/u_bank1/u_macro  256x64    R0           north  2,471.52 to 3,256.00
u_survivor/u_bank2/u_macro  256x64    MX           south  1,667.04 to 2,451.52
u_survivor/u_bank3/u_macro  256x64    MX           south  2,471.52 to 3,256.00
==========================  ========  ===========  =====  ====================

The north row spans y = 693.92 to 812.70 um and the south row 3.78 to
122.56 um, and in both orientations the signal pins face the middle. The
capture ring is written and read by the equalizer, so its banks sit directly
over it. The survivor banks take 1,589 um of both long edges, which leaves the
full height free only west of x = 793 um.

A survivor bank's data pins are spread over its whole 784 um width. Each pair
therefore has its own write register (u_write01 for banks 0 and 1, u_write23
for banks 2 and 3), and each bank its own DOUT register (u_dout0 to u_dout3)
with no logic before it, because the read access leaves little of the 7.5 ns
period. None of these registers is in a region.

Regions
-------

``flow/regions.tcl`` sizes each region from the cell area of its own members
once the macros are placed. The west end and the equalizer region share the
room west of the survivor banks, and their common edge is found by bisection
so that both are equally full. The equalizer region is an L that also takes
the full height west of the capture banks. The carrier, decoder and port
regions lie in the channel between the survivor rows' keep-outs (y = 132.56 to
683.92 um) and are sized for their members at 50%. The carrier region starts
at the survivor banks' west edge, directly east of the equalizer region. The
decoder region is centred on the survivor banks' span and made square, so
that the path-metric read of the Viterbi unit spans as little wire as
possible. The port region ends at the east core edge.

==========  =============================================  ===============================  ======
Region      Members                                        Boxes, x y x y (um)              Cells
==========  =============================================  ===============================  ======
west        u_afe_fifo, u_preamble_detect, u_rx_front      2.4 3.8 465.2 812.7              9,634
equalizer   u_equalizer, u_capture                         465.2 3.8 1,657.0 683.9 and      32,419
                                                           465.2 683.9 783.4 812.7
carrier     u_carrier_loop, u_despreader                   1,667.0 132.6 2,010.2 683.9      7,314
decoder     u_viterbi, u_traceback                         2,202.5 149.1 2,720.8 667.4      5,366
port        u_mac_out, u_reg_port, u_reg_file              3,038.4 132.6 3,256.3 683.9      2,159
==========  =============================================  ===============================  ======

The carrier loop closes inside its own region. The tap-update loop leaves the
equalizer at its output register (y) and comes back from the carrier loop's
error register (e), so both crossings between the two regions start at a
register. The receive back end, the survivor registers, the reset stages and
the top-level cells belong to no region. The input power and normalization
(u_norm) stays in the equalizer region although it lies outside both loops.
Its shift count reaches the error broadcast registers through logic, and from
the east band that path missed by 1.2 ns at placement in an earlier build.

The regions act as fences in global placement only. ``flow/place.tcl``
removes them afterwards, so that repair buffers and the legalizer may use any
row. Cells then stay where global placement put them. After the clock tree and
its repair, 99.6% of the decoder's cells, 99.8% of the carrier region's and
99.9% of the equalizer region's lie inside their boxes. The boxes stay on the
block as the property "region NAME", from which the floorplan check (``make
check-floorplan``) measures each region's fill against a limit of 60%.

=====================  ==========  =========  ================  ============  ==============  ==============
Region                 Room (um2)  Floorplan  Global placement  After repair  Tree, 1.0       Final, 1.1
=====================  ==========  =========  ================  ============  ==============  ==============
west                   374,372     52.4%      52.6%             54.9%         63.1%           57.8%
equalizer              851,597     52.4%      52.6%             55.3%         60.1%           57.1%
carrier                189,220     50.0%      50.4%             54.1%         58.3%           55.8%
decoder                268,669     50.0%      50.3%             54.1%         65.9%           57.7%
port                   120,160     50.0%      48.5%             53.7%         66.3%           57.8%
core, cells and SRAMs  2,632,161   55.5%      55.5%             57.8%         63.1%           59.6%
=====================  ==========  =========  ================  ============  ==============  ==============

The floorplan column counts the cell area of the members as the regions are
made, before scan replacement. With the carrier loop and the despreader in a
region of their own, the west end and the equalizer region start at 52.4%,
and both stay within 55.3% after timing repair. Release 1.0 took its tree
from the tree builder, with ``sg13g2_buf_16`` only, and its hold repair
then added 2,157 delay cells, most of them on scan shift paths. That added
5.3 points of the core and left four regions above 60% (tree, 1.0; runs,
"Closure build"). The designed tree of release 1.1 and its 118 delay cells
add 1.8 points, and every region ends under 60% on the final layout (final,
1.1; ``make check-floorplan-final``, runs, "Designed clock tree").

Spare cells
-----------

Spare cells let a later change be made on the metal layers alone.
``flow/spares.tcl`` places them once global placement and its repair are
done, ahead of legalization. A group stands at every point of a square grid
of 200 um pitch, offset by half a pitch from the core's lower left corner,
wherever three whole rows of 40 um are free under the point. Rows end at the
SRAM keep-outs, so no group stands in one. The rule is the same over every
region and the channel.

==========================  =====  =========================================
Cell                        Count  Use
==========================  =====  =========================================
``sg13g2_sdfrbpq_1``        2      register bits, in the core scan chains
``sg13g2_mux2_1``           6      data-path selects, one per bit
``sg13g2_nand2_1``          2      decoding
``sg13g2_nor2_1``           2      decoding
``sg13g2_and2_1``           1      decoding
``sg13g2_or2_1``            1      decoding
``sg13g2_inv_1``            2      inversion
``sg13g2_buf_4``            1      repeating a long net
``sg13g2_dlygate4sd3_1``    1      hold repair, as the flow's repair uses
``sg13g2_tielo``            5      inputs tied low, eight at most on each
==========================  =====  =========================================

A group covers 361 um2. The spare flip-flops are clocked from the clk_core
port, so the tree builder puts them on ungated leaves beside the registers of
their region and balances them with those registers. Each takes the reset and
scan enable nets of its nearest ungated clk_core register, and it is stitched
ahead of the nearest register of a core chain, eleven in each chain, so a
flip-flop taken into use stays scanned. Outputs are left open, and nothing in
the flow sizes or removes a cell without a load. Instances are named
``spare_CC_R_CELL_N`` after the grid column and row.

==========  ======  =====
Place       Groups  Cells
==========  ======  =====
west        8       184
equalizer   20      460
carrier     4       92
channel     4       92
decoder     6       138
port        2       46
all         44      1,012
==========  ======  =====

The spares take 15,887 um2, 1.49% of the standard-cell area at placement.
The six multiplexers of a group were chosen from the change AFE_CFG.IQ_SWAP
(integration notes, section Metal-only changes), which needs 32 of them at
the FIFO's read register in the west end. With one multiplexer a group, that
change would draw on groups across the equalizer region and load size-1
drivers with more than the kit's 0.3 pF.

Pins
----

Signal pins are placed on Metal3 on the short edges only, the AFE side
(afe_*, clk_afe, rst_afe_n, scan_afe_*) on the west edge and every other
signal pin on the east edge. ``flow/pins.tcl`` keeps them clear of every SRAM
and its keep-out. The west pins may use the full height, and banks 1 and 3
limit the east pins to y = 132.56 to 683.92 um.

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
straps  Metal5     horizontal  1.0         52.92       22.68        25.46
sram    Metal5     horizontal  1.8         20.0        5.0          8.2
======  =========  ==========  ==========  ==========  ===========  ============

The rails connect straight up to TopMetal1, and TopMetal1 to TopMetal2. The
8 TopMetal2 straps of each net run from the west to the east die edge and are
the block's supply pins. With 40 um between neighbours they are well clear of
the 5 um that TM2.bR requires beside lines wider than 5 um.

The Metal5 straps are narrow because signals are routed on Metal5 as well.
Their pitch, offset and spacing are whole multiples of the row height (14, 6
and 7 rows, the spacing less the strap width), so that each lies over a Metal1
rail of its own net. They form a grid of their own because inside the core
grid pdngen takes Metal5 as the layer that the rails must reach and stops with
PDN-0179.

The sram grid covers every bank with a 1 um halo. Its Metal5 straps cross the
banks' Metal4 VDD!, VDDARRAY! and VSS! pins with a pair every 20 um, which
meets both the periphery and the array supply, and connect up to TopMetal1.

Clock tree
----------

clk_core and clk_reg enter at the east edge (clk_core at y = 133.04 um) and
clk_afe at the west edge. The trees are built by ``flow/clock_tree.tcl``
before the tree builder runs, which then finds every clock root skipped and
adds nothing. The script finds every object by query: the clock ports, the
regions that the floorplan recorded, the SRAMs and the loads of each clock
net.

The clk_core trunk runs from the pin up to the middle of the channel (y = 408
um) and west along it to the west end, with an ``sg13g2_buf_16`` repeater at
the pin and then one every 821 um (at most 900 um, four segments). Wire
resistance adds little here, while every buffer stage costs about 0.13 ns of
intrinsic delay at the slow corner, so the repeaters stand as far apart as
the 150 ps clock slew bound allows. The trunk nets are routed at twice the
width and spacing on Metal3 to Metal5 (the rule clock_trunk), since with the
default rule the segment ends read up to 155 ps at slow on the extraction.
Metal1 and Metal2 keep the default rule, because with the wide rule there the
router left the pin buffer's output unconnected. Eight branches tap the
trunk: the register centroid of each region (west, equalizer, carrier,
decoder, port) and of each SRAM row (capture, survivor north and south). A
branch's loads outside the regions go to the survivor row on their side of
the channel. Each branch driver stands on the trunk, so that the stub to its
loads is its own load and not the trunk's.

Below a branch point, loads are grouped by placement into clusters of at most
eight, by halving each set across its longer side, and each cluster gets one
buffer at its loads' centroid. A cluster is halved again while its estimated
pins and wire exceed what an ``sg13g2_buf_16`` drives at about 90 ps. Leaves
take the smallest buffer that drives their registers within that transition,
and buffers above the leaves are loaded to 60% of it. The levels are built
from the bottom up, raising the shallowest loads one stage at a time, so that
registers, gates with their subtrees and SRAMs under one branch point see
the same number of stages. Once the tree is sized, each leaf that drives
registers alone is stepped down one size at a time while the tree's worst
transition stays within 110 ps and none of its registers comes later than
the latest register of its clock. The balance pads are placed after this
step.

Every clock gate drives one buffer at the centre of its own registers and is
moved beside it. The CTS stage's legalization moved some gates up to 73 um
away again, so ``flow/cts.tcl`` puts each one back beside its buffer and
legalizes again (farthest 27 um), before the tree is balanced. The gate's
output reaches 160 ps of transition into 23 fF, so where that buffer is an
``sg13g2_buf_16`` a small buffer stands between them. Each SRAM clock pin has
a leaf of its own at the pin, which enters its branch three stages above a
register's leaf. The banks hold their inputs up to 0.34 ns after the clock at
the fast corner, longer than a register and its wire take to change them, so
each bank's clock leads the registers that drive it by about 0.45 ns at slow
and 0.25 ns at fast.

``flow/clock_balance.tcl`` then sizes and balances the trees on the legal
placement, with propagated clocks and placement parasitics at the slow
corner. A tree buffer whose loads see more than 110 ps of transition gets the
next drive up. The latest register of each clock after sizing sets the goal,
which stays fixed, and pads of ``sg13g2_buf_2`` go in from the top down: each
node of the tree takes as many stages as its whole subtree has room for, less
what its parents took, and a register is never padded alone. A stage goes in
only where it fits under the goal in full, because the pads read about 4%
slower on the extraction than on this estimate. Two rounds on fresh arrivals
bring the spread of clk_core from 1.04 ns as built to 0.16 ns. The
arrivals that the script balances are those of the placement estimate, with
every tree net estimated again by class (``flow/clock_wire.tcl``): the
role of its driver, whether it drives an SRAM, its routing rule and, inside
a branch, the region of its driver. ``flow/clock_wire.tsv`` gives each class
its routed over Steiner length, its wire resistance and capacitance per
routed micron and the via resistance at each pin, fitted on sign-off's
slow extraction of release 1.1 by ``scripts/flow/clock_wire_fit.py``. The
trunk carries 25% less capacitance than the plain estimate gives it, and a
pin of a routed clock net reaches its wire through 1.7 to 3.5 cuts on
average, where the estimate puts one. Without the corrections the estimate put the west
branch 0.063 to 0.073 ns later than the extraction did, and the earlier cut
of release 1.1 spread 0.308 ns. A table that is missing, unparsed, lacks a
class of the current tree or names clock sinks stops the stage (FLW-0976
to FLW-0979). Unlike offsets per sink, the classes exist on any placement
of the same floorplan and tree scripts (runs, "Designed clock tree",
"Balancing on wire corrections by class"). The script
looks up timing pins from the timing graph's side and maps them to database
pins, since a name with escaped brackets is not always found by name (runs,
"Designed clock tree").

``flow/scan_order.tcl`` then reorders each scan chain so that neighbours
share a leaf, or else a leaf's parent, and the constraints are read again,
because the port budgets count from the mean clock arrival. Setup and hold
are repaired with a hold margin of 0.08 ns, the loss of hold slack from
global route to extraction (0.049 ns at fast in the closure build, 0.031 ns
in the build of 4dce339 and 0.042 ns in that of release 1.1) and a little
more.

clk_afe and clk_reg are built the same way, each as one branch fed from its
pin.

Derivative in a 2:1 outline
---------------------------

The derivative places the same block in a 2:1 slot, with the AFE to the west
and the MAC's buffer memory to the east. It is laid out from the base's
synthesized netlist, the same file, with the same macros, clocks, port
budgets, layers and flow scripts. Only the layout's settings differ
(``flow/layouts/2to1.mk`` against ``flow/layouts/strip.mk``): the outline,
the SRAM rows, the region plan, the placement repair passes and the clock
wire table. It is built in ``build/flow_2to1`` with ``LAYOUT=2to1`` and
signed off at 150 MHz as eqrx_2to1_150.

Outline
~~~~~~~

The derivative's core has the strip's core area, which was sized at RTL
freeze from the frozen netlist at 52% (section Outline), in a 2:1 shape: 4,787
sites by 303 rows, a core of 2,297.76 x 1,145.34 um from (2.40, 3.78) um. The
die keeps the strip's margins, which gives 2,302.625 x 1,154.115 um
(2,657,494 um2, 1.995:1). The netlist, 897,252 um2 of cells once the
synthesis buffers are removed and 471,699 um2 of SRAM, fills 52.0% of either
core before scan replacement.

Macros
~~~~~~

Six SRAMs need 3,971 um of edge in one row, against 2,297.76 um on each long
edge, so the strip's north row of four banks does not fit. Candidates were
compared by two figures before the trial. The survivor read distance runs
from the four DOUT registers of one bit, each beside its bank's pin, to
their centroid, where the 4:1 read select stands ahead of the traceback's
state select. The room per region is taken at the base's fill.

=====================================  ===============  ==========================================
Arrangement                            Read distance    Room per region
=====================================  ===============  ==========================================
strip, release 1.3 (reference)         678 um           50.0 to 52.4% at the floorplan
capture banks on the north edge,       does not fit     2,462 um of north edge needed
survivor pairs as in the strip
survivor stack in the east, capture    about 2,450 um   west, equalizer, carrier and decoder start
banks on the north edge                by the route     near 53.9% (1,616,000 um2 for them)
one capture bank on each long edge,    840 um           every region at 50.0%, decoder in one
survivor pairs facing (chosen)                          piece beside the equalizer
=====================================  ===============  ==========================================

In the chosen arrangement each long edge carries, from the east core edge,
two survivor banks and a capture bank, two keep-outs apart. Banks 0 and 1
and capture bank 0 stand on the north edge in R0, banks 2 and 3 and capture
bank 1 on the south edge in MX, so every bank's pins face the band between
the rows. A bit's registers lie within 804 x 876 um, against 804 x 551 um
on the strip.

==========================  ========  ===========  =====  ====================
Instance                    Kit cell  Orientation  Edge   x (um)
==========================  ========  ===========  =====  ====================
u_capture/u_bank0/u_macro   256x32    R0           north  246.24 to 662.88
u_survivor/u_bank0/u_macro  256x64    R0           north  683.04 to 1,467.52
u_survivor/u_bank1/u_macro  256x64    R0           north  1,487.52 to 2,272.00
u_capture/u_bank1/u_macro   256x32    MX           south  246.24 to 662.88
u_survivor/u_bank2/u_macro  256x64    MX           south  683.04 to 1,467.52
u_survivor/u_bank3/u_macro  256x64    MX           south  1,487.52 to 2,272.00
==========================  ========  ===========  =====  ====================

The rows leave a band of y = 132.56 to 1,009.00 um over the whole length,
and the full height only west of x = 236 um.

Regions
~~~~~~~

Every region lies in the band and is sized from its members' area at 50%,
with the members of the strip's regions. The west end, the equalizer, a
column of the carrier and decoder regions, and the port follow each other
from west to east. In the column the decoder region is square and stands
against the north row, and the carrier region fills the band under it, so
both border the equalizer region. The two corners west of the capture banks
stay outside the regions.

==========  =================================  ==========  =========
Region      Box, x y x y (um)                  Room (um2)  Floorplan
==========  =================================  ==========  =========
west        2.4 132.6 454.5 1,009.0            396,265     50.0%
equalizer   454.5 132.6 1,447.2 1,009.0        870,034     50.0%
carrier     1,447.2 132.6 1,987.7 491.7        194,144     50.0%
decoder     1,447.2 491.7 1,964.5 1,009.0      267,562     50.0%
port        2,134.7 132.6 2,272.3 1,009.0      120,592     50.0%
==========  =================================  ==========  =========

Two earlier plans missed at the trial (runs, "Release 1.4", Trial at
150 MHz). With the west end also in the corners and the carrier region at
the band's full height (221 x 876 um), the front sequencer was strung along
the north corner and the carrier loop over the band's height.

Pins and power grid
~~~~~~~~~~~~~~~~~~~

The pin rule and ``flow/pins.tcl`` are those of the strip. No bank reaches
the west edge, and banks 1 and 3 limit the east pins to the band. On the
trial the west pins span y = 679 to 1,031 um and the east pins y = 133 to
874 um. The power grid is the strip's ``flow/pdn.tcl`` on the new outline,
with 11 TopMetal2 straps of VDD and 12 of VSS from the west to the east
die edge (8 of each on the strip).

Status
------

The delivered layouts are those of release 1.5, built from the synthesized
netlist of the mended RTL (runs, "Release 1.5"). The figures below are
theirs.

The strip meets setup, hold, slew, capacitance and fanout in sign-off at
both grades, with +0.104 ns of setup at slow at 150 MHz (+0.938 ns at
133 MHz) and +0.062 ns of hold at fast. Every clock pin is within the
150 ps clock-path bound (125.9 ps at slow on the ECO stage's extraction),
clk_core spreads 0.249 ns at slow on sign-off's extraction with its latest
register at 2.123 ns, the clock tree cells take 44,868 um2, and 137 hold
delay cells were added, 63 of them on scan inputs. With the spares counted
the regions are 57.2% (port) to 59.6% (equalizer) full: west 59.3%,
carrier 57.7%, decoder 59.1%. The 44 spare groups take 15,887 um2 (1.45%
of the standard-cell area at placement, 1.35% of the final layout's). The
core is 62.5% full against 62%, which is missed.

The derivative meets the same checks at 150 MHz, with +0.014 ns of setup
at slow and +0.061 ns of hold at fast. Its slowest clock pin reads
146.7 ps at slow, clk_core spreads 0.228 ns with its latest register at
2.099 ns, the clock tree cells take 44,061 um2, and 136 hold delay cells
were added, 50 of them on scan inputs. The regions are 55.0% (port) to
59.0% (carrier and decoder) full: west 57.6%, equalizer 57.5%. The 55
spare groups take 19,859 um2 (1.69% of the final layout's standard-cell
area). The core is 62.6% full against 62%, which is missed.

Main's flow, which also shares the SRAMs' tie cells, steps the clock leaves
down and recovers cell area after global routing, has given no finished
layout that passes the floorplan check (runs, "Core fill"). On the
derivative its final layout fills 62.2% of the core, the decoder region
60.004%, and one balance pad of the u_dout2 gated clock, placed about
960 um from its branch driver, reads 242.8 ps at slow. The strip fills
61.8% of its core after detailed routing, and its ECO stage has not
finished.
