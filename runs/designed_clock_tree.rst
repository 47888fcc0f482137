Designed clock tree
===================

Release 1.0 took its clock network from the tree builder, with
``sg13g2_buf_16`` alone. That network is the largest power and area item of
the block, and its hold cells fill four regions past 60%. This record
measures it, replaces it with the structure in the floorplan notes (Clock
tree), and judges each step at the clock tree and global route stages.

Every table here comes from ``scripts/flow/clock_table.py``. On a final
layout it groups sign-off's per-instance power and times the clock pins on
sign-off's extraction. On a stage database it estimates power in OpenROAD at
typical, with the workload activity of the release sign-off run annotated,
and times the clock pins on estimated parasitics. On the release layout the
estimate on the typical extraction came within 0.1% of sign-off's power,
and at global route it reads about 5% high.

Baseline: release 1.0
---------------------

Power on the workload (typical), from sign-off's per-instance power of the
release run:

==============================  ======  ==========  ==========
Group                           Cells   Area (um2)  Power (mW)
==============================  ======  ==========  ==========
clock tree cells                2,541   103,114     22.748
clock gates                     232     7,156       0.875
registers                       7,851   498,755     21.209
combinational                   59,041  548,408     15.354
hold delay cells                2,277   37,182      0.487
SRAMs                           6       471,699     2.925
total                                               63.599
==============================  ======  ==========  ==========

The tree has 19 levels on clk_core, gates at levels 9 to 16, and 341 dummy
load cells that the builder adds for balance. clk_core arrives at the
registers from 2.392 to 2.940 ns at slow (spread 0.547 ns), 1.012 to 1.277 ns
at fast. Of the 2,277 delay cells, 1,641 drive scan inputs, 394 data inputs
and the others SRAM pins, output ports and logic.

Fault in the released post-tree hook
------------------------------------

The released ``flow/cts.tcl`` looked up each load of a clock net by its
database name with ``get_pins``. Replayed on the release placement (the tree
builder with the release settings, then the hook up to its net splitting), it
again printed::

    [WARNING STA-0363] pin 'u_survivor/read_done\\[2\\]$_DFF_PN0_/CLK' not found.

and left that register on its gated root beside the two buffers that took the
net's other loads, as in the release layout. With ``sg13g2_buf_8`` the same
hook missed 52 loads. The name is found when looked up alone in a fresh
session, so the miss depends on how the name reaches ``get_pins``. The new
scripts never look a pin up by name: ``flow/clock_tree.tcl`` works on
database objects, and ``flow/clock_balance.tcl`` walks the timing graph's
leaf instances and maps each of their pins to its database pin.

Steps at clock tree and global route
------------------------------------

Every step started from the release placement, whose global placement and
resized databases are identical by checksum to those of a clean build of the
new flow, and ran the clock tree and global route stages in a side clone.
Figures are at global route, on its estimated parasitics; the arrivals are
at slow.

* Step 1: the first version of the script, with the hold margin still at
  0.15 ns and the chains in their placement order.
* Step 2 (commit a668a1c): SRAM clock pins on leaves of their own, branches
  delayed by measured pads only, chains reordered after the tree
  (``flow/scan_order.tcl``), hold margin 0.08 ns.
* Step 3 (commit 629bebb): branch drivers on the trunk, a small buffer
  between a gate and an ``sg13g2_buf_16``, clusters halved until one buffer
  drives them.

==========================================  ==========  ==========  ==========  ==========
Figure at global route                      Release     Step 1      Step 2      Step 3
==========================================  ==========  ==========  ==========  ==========
clock tree cells                            2,541       1,927       1,865       2,039
tree cell area (um2)                        103,114     38,144      37,442      41,103
clock tree and gates, power estimate (mW)   24.7        12.6        12.3        13.2
total power, estimate (mW)                  66.8        54.0        53.4        54.3
clk_core earliest at slow (ns)              2.643       2.095       2.070       2.062
clk_core latest at slow (ns)                3.165       2.300       2.284       2.247
clk_core spread at slow (ns)                0.523       0.205       0.214       0.185
hold delay cells                            2,276       1,640       120         110
of them on scan inputs                      1,640       1,219       12          14
setup after repair (ns)                     +0.096      +0.101      +0.060      -0.068
routing overflow                            0           0           0           0
==========================================  ==========  ==========  ==========  ==========

At step 3 every region is under 60% at global route (west 57.7%, equalizer
57.1%, carrier 55.7%, decoder 57.8%, port 57.2%; 59.5% of the core).

Step 1 padded the survivor banks' clock pins with ``sg13g2_buf_2`` placed
beside each bank's corner, 400 um from its clock pin, so a bank's clock
arrived late with 144 ps of transition, its hold requirement rose to
0.415 ns, and 250 delay cells went onto SRAM pins. Each bank now has a leaf at
the pin, and pads never go in front of a single sink. Reordering the chains
took the scan-input delay cells from 1,219 to 12: at step 3,
``flow/scan_order.tcl`` puts 6,034 of 7,841 chain neighbours on one leaf,
from 2,776 in the placement order. The 0.08 ns
hold margin took the rest.

Step 3 was made for the clock slew bound. At step 2, gates that drive an
``sg13g2_buf_16`` reached 148 ps at their outputs, and three trunk segments
127 ps, at slow on placement parasitics, against the 150 ps bound now in the
constraints. At step 3 the worst clock pin is at 119 ps on the same
estimate. Setup after repair at global route fell to -0.068 ns on two
endpoints of one tap's product, which the extraction and the ECO stage are
left to recover.

Tried and not kept (placement estimate, slow):

* A root at the registers' centroid fed from the pin, with a spoke of
  repeaters to each branch: 12 to 14 stages on the deepest path and a latest
  arrival of 2.43 ns, against 2.13 ns for the trunk from the pin.
* Trunk repeaters every 1,100 um: three segments instead of four, but the far
  ends reached 160 ps.
* Trunk repeaters every 700 um: five segments, latest arrival 2.216 ns.
* Letting a branch that ends in two buffers tap the trunk twice instead of
  through a driver: no gain (2.154 ns), since each tap loads the trunk.

Pictures
--------

The clock networks of the release layout and of step 3 at global route, drawn
by ``scripts/flow/clock_image.py`` (driver to load as straight lines, without
the wires to the registers):

.. image:: clock_tree_release_1_0.png
   :width: 800

.. image:: clock_tree_step3.png
   :width: 800

Clean build of 629bebb
----------------------

A fresh clone of 629bebb (step 3) with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record``. Synthesis through placement gave databases
identical by checksum to those of release 1.0, so the steps above started
from this build's own placement. The flow reached the routed layout in
1 h 27 min: the tree stage and global route took 2 and 5 min, and detailed
route 36 min against the release build's 56 min, and the ECO stage finished after two of its
three rounds with nothing left to repair.

The ECO stage's first extraction read -0.021 ns of setup at slow on two
endpoints and +0.035 ns of hold at fast, against +0.080 ns at global route,
so hold lost 0.045 ns from global route to extraction (0.049 ns in the
closure build), inside the 0.08 ns margin. After its repair the second
extraction read +0.165 ns of setup and +0.034 ns of hold, with no slew or
capacitance miss.

Sign-off then ran on that layout. Every group that ended passed: lock,
design, size, structure, antenna, equiv, crossings, placement, bench, grid,
parasitics, electrical, corners, slack, coverage, clocks, sdc, constrained,
exceptions, routing, macros, power, lvs, ir, gatesim, rtl and mutants. The
machine stopped while its drc and record groups were still running, and the
build folder was lost with it, so this build has no verdict and its
report.json was not read for the slack figures. The figures below were
taken before the stop.

Figures on the final layout, from sign-off's extraction and per-instance
power (``scripts/flow/clock_table.py``):

=================================================  ===================  ===================  ==============
Figure                                             Release 1.0          629bebb              Target
=================================================  ===================  ===================  ==============
power on the workload, typical (mW)                63.6                 51.3                 57.0
clock tree and gates, power (mW)                   23.6                 12.3                 14.0
clock tree cells                                   2,541                2,039
clock tree cell area (um2)                         103,114              41,103               60,000
clk_core at the registers, slow (ns)               2.392 to 2.940       1.947 to 2.203       at most 2.2
clk_core spread, slow (ns)                         0.547                0.255                0.30
clk_core at the registers, fast (ns)               1.012 to 1.277       0.837 to 1.000
SRAM clock pins, slow (ns)                         2.611 to 2.730       1.583 to 1.668
port registers from the mean, slow (ns)            -0.079               -0.097
hold delay cells                                   2,277                111                  800
of them on scan inputs                             1,641                14                   200
largest region fill                                66.6% (port)         57.8% (decoder)      60%
=================================================  ===================  ===================  ==============

Every target is met but the largest insertion, which is 3 ps over. Its
register (``u_equalizer/tap_i[10]``) sits behind three trunk stages, the
equalizer's branch driver and six levels of the equalizer branch, all
``sg13g2_buf_16`` between 0.13 and 0.26 ns each, then one pad and a leaf.
The latest register without a pad on its path arrives at 2.150 ns, and
1,177 registers arrive after 2.15 ns, all of them padded: the pads read
about 4% slower on the extraction than on the placement estimate that
balanced them, and padding started at three quarters of a stage, so
padded paths overshot the goal. This is the first attempt at that target.

Second attempt: clean build of 4dce339
--------------------------------------

Commit 4dce339 changes only the balancing. A pad stage now goes in only
where the whole stage fits under the goal, and each clock's goal stays at
the latest register as first measured after sizing, so that the second
round no longer raises it. On the placement estimate clk_core then arrives
from 1.947 to 2.104 ns (spread 0.158 ns) with 458 pads, against 2.115 ns for
its latest register before padding.

A fresh clone of 4dce339 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. The flow reached the ECO stage's GDS in 53 minutes
(detailed route 24 min, 0 violations). Global route repaired setup to
+0.100 ns with its margin and hold at fast to +0.081 ns with 8 delay cells.
The ECO stage's first extraction read +0.050 ns of hold at fast, so hold
lost 0.031 ns from global route to extraction, inside the 0.08 ns margin.
It also read -0.283 ns of setup on three endpoints, behind an
``sg13g2_o21ai_1`` in the equalizer's normalizer that drove a 0.17 pF
net with 2.47 ns of transition, one of 12 slew and 3 capacitance misses.
One repair round (43 cells, 38 nets rerouted) took the second extraction
to +0.106 ns of setup at slow and +0.048 ns of hold at fast with no miss,
and the stage stopped there.

=================================================  ===================  ===================  ===================  ==============
Figure                                             Release 1.0          629bebb              4dce339              Target
=================================================  ===================  ===================  ===================  ==============
power on the workload, typical (mW)                63.6                 51.3                 51.4                 57.0
clock tree and gates, power (mW)                   23.6                 12.3                 12.4                 14.0
clock tree cells                                   2,541                2,039                2,058
clock tree cell area (um2)                         103,114              41,103               41,276               60,000
clk_core at the registers, slow (ns)               2.392 to 2.940       1.947 to 2.203       1.968 to 2.193       at most 2.2
clk_core spread, slow (ns)                         0.547                0.255                0.225                0.30
clk_core at the registers, fast (ns)               1.012 to 1.277       0.837 to 1.000       0.837 to 0.976
SRAM clock pins, slow (ns)                         2.611 to 2.730       1.583 to 1.668       1.520 to 1.644
port registers from the mean, slow (ns)            -0.079               -0.097               -0.059
hold delay cells                                   2,277                111                  102                  800
of them on scan inputs                             1,641                14                   11                   200
largest region fill                                66.6% (port)         57.8% (decoder)      57.8% (port)         60%
setup at slow, hold at fast (ns)                   +0.078, +0.102       not read             +0.106, +0.048
=================================================  ===================  ===================  ===================  ==============

Every target is met. The latest register is 7 ps inside the bound, so the
insertion target has the least margin of all. The tree's fill and power
figures are within 1% of the first attempt's, and the regions end at 57.7%
(west), 57.1% (equalizer), 55.8% (carrier), 57.7% (decoder) and 57.8%
(port), with 59.5% of the core filled (``make check-floorplan-final`` on the
ECO layout). The 102 delay cells drive 11 scan inputs, 44 data inputs, 43
SRAM address and data pins and 5 logic inputs, one of them reaching two
kinds of pin. Hold at fast falls from +0.102 to +0.048 ns, as the margin now
follows the measured loss. Its worst path ends on a survivor bank's data pin
(``u_survivor/u_bank2/u_macro/A_DIN[1]``), whose clock leads the register
that drives it by 0.093 ns at fast.

Clock-path slew on the extraction
---------------------------------

The constraints bound clock-path transition at 150 ps, and the own
clock_slew check holds every clock pin to it at slow and fast on the ECO
stage's extraction. The layout of 4dce339 failed it (runs, "Release 1.1"):

========================================================  ==========  =============
Pin, slow corner                                          ECO SPEF    Sign-off SPEF
========================================================  ==========  =============
``clock_branch_211/A`` (driven by a Viterbi clock gate)   157.6 ps    165.8 ps
``clock_trunk_1464/A`` (far end of a trunk segment)       under 150   154.7 ps
``clock_branch_1428/A`` (branch driver on the trunk)      under 150   154.4 ps
========================================================  ==========  =============

The gate stood 68 um from the ``sg13g2_buf_8`` that it drives. The tree
script puts each gate beside its buffer, but the CTS stage's legalization
then moved 33 of the 232 gates more than 20 um away, up to 73 um. The
trunk's segments of 821 um were spaced for 104 ps on the placement
estimate.

Commit 96732ee put each gate back beside its buffer after that
legalization and legalized again (farthest 27.1 um), and gave the trunk
nets a rule of twice the width and spacing. Its clean build passed the own
check, with the slowest clock pin at 132.9 ps at slow
(``clock_leaf_337/A``), and the latest register on the placement estimate
fell from 2.104 to 2.043 ns. Sign-off failed it on two counts::

    FAIL  routing      5 of 6 items passed, 336 s
            fail opens: 1 of 69641 signal nets open: clock_trunk_1467_out (clock_trunk_1467/X on Metal1 at 3245.220 137.975 um does not reach clock_pad_171/A)
    FAIL  parasitics   0 of 3 items passed, 119 s
            fail slow_1p08V_125C: 10 of 69641 loaded nets have no or partial parasitics (unrouted or open?): input_afe_i[1]_net8317, input_afe_q[1]_net8321, input_afe_i[6]_net8319, clock_trunk_1467_out, afe_i[1] and 5 more

The detailed router reported no violation, but left the pin buffer's
Metal1 output off the wide trunk wire, and the extraction of that net has
two parts. Separately, the ECO stage had buffered four AFE inputs, which
the antenna diodes of this build had given a second pin, and named the new
cells and nets after the bus ports (``input_afe_i[1]8328``). The extraction
and the netlist escape those brackets differently, so sign-off found no
parasitics for them and its power run stopped. The run was stopped in its
drc group.

Commit f2346be keeps the gates by their buffers, limits the trunk rule to
Metal3 to Metal5 so that pins are reached under the default rule, and names
the ECO's input buffers without brackets.

Its clean build passed sign-off and the own clock-slew check, with the
slowest clock pin at 126.3 ps at slow on the ECO stage's extraction and
136.2 ps on sign-off's, and it was the first cut of release 1.1 (5f6e83d;
runs, "Release 1.1", "Earlier cut: 5f6e83d"). The spread of clk_core at
slow rose to 0.308 ns (1.872 to 2.180 ns), 8 ps over its target. On the
placement estimate that balances the tree it was 0.164 ns, as before, but
the registers behind the far end of the trunk now arrive up to 0.096 ns
earlier on the extraction than in the build of 4dce339. The next section
measures that error and corrects the balancing for it.

Balancing on measured offsets
-----------------------------

The spread of f2346be comes from the estimate that the balancing reads, not
from the tree. ``scripts/flow/clock_arrivals.tcl`` timed every clock sink of
that layout at slow twice: on its clock tree stage's database with the
placement estimate that ``flow/clock_balance.tcl`` balances on, and on the
routed database with sign-off's slow extraction. By the trunk segment and
branch that feed them:

=========================  =========  ===============  ===============  ======================
Branch (trunk net)         Registers  Estimate (ns)    Extraction (ns)  Extraction less
                                                                        estimate, mean (ns)
=========================  =========  ===============  ===============  ======================
west (1464)                1,386      1.953 to 2.105   1.872 to 2.031   -0.073
equalizer (1465)           2,552      1.961 to 2.084   1.926 to 2.097   -0.005
carrier (1465)             501        1.972 to 2.088   1.965 to 2.089   -0.010
north (1466)               194        1.969 to 2.096   1.961 to 2.064   -0.007
south (1466)               107        1.987 to 2.083   1.982 to 2.078   -0.001
decoder (1466)             1,809      1.942 to 2.130   1.928 to 2.180   +0.006
port (1467)                670        1.968 to 2.069   1.962 to 2.087   0.000
=========================  =========  ===============  ===============  ======================

The balancing saw the west branch among the latest and left it unpadded,
and on the extraction it held the earliest registers. The error is in two
parts that cancel everywhere but in the west. The trunk is estimated late,
by 9 to 15 ps a segment (49 ps at the last repeater's output): the trunk nets
carry 0.135 fF/um on the extraction against the estimate's 0.181, since the
rule doubles their spacing. Every other clock net is estimated early, since
its wire capacitance on the extraction is above the estimate's (the
estimate's total is 98.5% of the extraction's in the west region, 93.6% in
the equalizer and 88.4% in the decoder). The west branch taps the last
segment, and its region's nets are estimated closest to their extraction,
so little of the trunk's error is cancelled there. The extraction gives the trunk's
0.4 um Metal3 the resistance per micron of the 0.2 um default width
(0.44 ohm/um, read from sign-off's SPEF), so the rule's lower resistance
does not show on it.

Per-micron values by kind and region did not remove the error. With the
trunk nets re-estimated at their extracted 0.135 fF/um and every other
clock net at its region's extracted capacitance (``est::estimate_parasitic_net``
on the same database), the branch means ranged over 0.037 ns instead of
0.077 ns, but the equalizer branch stayed 0.026 to 0.037 ns earlier than the others.

Commit 82af31b therefore corrected each sink's estimate by the offset
measured on the layout of f2346be: extraction less estimate, averaged over
the sinks of the sink's leaf cell, from -0.093 to +0.055 ns over 7,857 sinks
under 1,083 cells (``flow/clock_offsets.tsv``, generated by
``scripts/flow/clock_offsets.py`` from the two runs of
``clock_arrivals.tcl``). The offsets held for that placement and tree only,
and nothing checked that the table was measured on the current placement:
the balancing counted only the sinks that it did not name (none in these
builds, FLW-0978), and a stale table would have balanced on wrong offsets
without a warning. The next section replaces them with corrections by class
of net.

The build of 82af31b started from the placement of f2346be (same checksum
of ``3_5_place_dp``) and ran the clock tree stage onward in a side clone:

* clock tree stage: corrected spread 0.170 ns on the estimate (1.911 to
  2.081 ns), 515 pads against 507, 113 hold cells inserted at this stage;
* ECO stage: first extraction +0.026 ns setup at slow and +0.038 ns hold
  at fast; rounds of 43 cells and of 1 cell; the last extraction +0.128 ns
  and +0.037 ns;
* on sign-off's extraction: clk_core at slow from 1.916 to 2.100 ns, a
  spread of 0.183 ns. The west branch now ends latest (1.968 to 2.100 ns)
  and the decoder earliest (1.916 to 2.088 ns).

A clean build of 82af31b reached the same layout (same netlist and DEF as
the side build; its global route database differs by checksum, the routed
one does not). Its figures are those of release 1.1 (runs, "Release 1.1").

The worst hold path at fast moved from a survivor bank's data pin
(+0.057 ns) to a survivor bank's address pin (+0.037 ns): the ECO stage's
hold repair estimates that pin at +0.067 ns after each round, and each new
extraction reads it at +0.037 ns again, under the 0.05 ns margin that the
ECO stage aims at, but not negative.

Balancing on wire corrections by class
--------------------------------------

The offsets of the previous section belong to the placement they were
measured on, and the spare cells of the next build move that placement.
``flow/clock_balance.tcl`` now corrects the placement estimate net by net
instead: after each estimate of the block, every net of the three trees is
estimated again with the values of its class (``flow/clock_wire.tcl``) from
``flow/clock_wire.tsv``. A class is the role of the net's driver (the port,
a trunk repeater, the branch driver that stands on the trunk and drives the
stub to its branch point, called the tap, another branch buffer, a leaf, a
pad or a clock gate), whether a leaf drives an SRAM, the net's routing rule
with its widths, and for the nets inside a branch the placement region that
holds the driver. None of these depends on where the placement puts a
cell.

``scripts/flow/clock_wire_nets.tcl`` timed the 2,350 tree nets of the
layout of release 1.1 at slow twice, on its clock tree stage's database with
the placement estimate and on its routed database with sign-off's
extraction, and ``scripts/flow/clock_wire_fit.py`` compared them by class.
Stage errors are extraction less estimate, as a mean over the class, for
the driver's delay and for the wire to its latest load:

=====================  =====  =========  ==============  ==============  ======  ==============  ==============
Class                  Nets   Routed     Capacitance     Resistance      Cuts    Stage error on  Stage error,
                              over       (fF per routed  (ohm per        per     the estimate    corrected (ps)
                              Steiner    um)             routed um)      pin     (ps)
=====================  =====  =========  ==============  ==============  ======  ==============  ==============
trunk (clock_trunk)    6      1.008      0.135           0.442           3.3     -10.2, +0.1     +1.4, +0.3
tap                    10     1.020      0.169           0.440           3.5     -4.3, +4.3      +0.3, -0.6
branch                 507    1.011      0.171 to 0.207  0.440 to 0.444  2.9     +0.6, +2.3      +0.2, -0.4
leaf                   1,071  1.026      0.184 to 0.203  0.442 to 0.446  2.2     +2.2, +1.5      +0.3, +0.1
gate                   232    1.051      0.184 to 0.216  0.444 to 0.464  1.7     +1.7, +0.1      0.0, 0.0
pad                    515    1.070      0.177 to 0.218  0.430 to 0.444  1.9     +1.6, +0.3      0.0, 0.0
SRAM leaf              6      0.948      0.208           0.461           0.5     -0.7, -0.1      -4.1, 0.0
=====================  =====  =========  ==============  ==============  ======  ==============  ==============

The ranges are those of the regions. The estimate's wire length is not what
misleads it: every class routes within 1 to 7% of its Steiner length. The
wire resistance per routed micron is that of ``flow/setrc.tcl`` (0.44 ohm)
in every class, the trunk's 0.4 um Metal3 included, since the extraction
gives it the resistance of the default width. What the estimate misses is
the capacitance of the trunk, 25% below its 0.181 fF/um because the rule
doubles the spacing, and of the other classes, which per estimated micron
range from 4% below to 15% above it for branch and leaf nets, by region
(west lowest, decoder highest), and up to 30% above it for the short nets
of pads and gates. It also misses the vias: a pin of a routed clock net
reaches its wire through 1.7 to 3.5 cuts of 20 ohm, where the estimate puts
one. Most of the wire delay that the estimate misses, 2.3 ps a branch stage
and 4.3 ps a tap, comes from them. The table gives each class its routed
over Steiner length, its resistance and capacitance per routed micron and
its via resistance per pin, and the balancing re-estimates each net along
its Steiner tree at the length factor times those values, with the pin
resistance on every cut layer.

The check times the clock sinks of two layouts on the estimate, on the
corrected estimate and on sign-off's extraction. The second layout is the
earlier cut of release 1.1 (f2346be), whose tree was balanced on the
estimate alone. By branch of clk_core, extraction less estimate at the
registers (ns):

==========  =========  =========================  =========================  =========================  =========================
Branch      Registers  Release 1.1, estimate      Release 1.1, corrected     f2346be, estimate          f2346be, corrected
==========  =========  =========================  =========================  =========================  =========================
west        1,386      -0.063 (-0.085 to -0.041)  -0.002 (-0.028 to +0.018)  -0.073 (-0.094 to -0.056)  -0.012 (-0.038 to +0.002)
equalizer   2,552      -0.017 (-0.071 to +0.010)  +0.010 (-0.047 to +0.039)  -0.005 (-0.045 to +0.026)  +0.022 (-0.021 to +0.054)
carrier     501        -0.010 (-0.030 to +0.008)  +0.019 (-0.003 to +0.038)  -0.010 (-0.028 to +0.005)  +0.019 (-0.002 to +0.034)
north       194        -0.029 (-0.049 to -0.004)  -0.031 (-0.078 to -0.014)  -0.007 (-0.038 to +0.015)  -0.009 (-0.051 to +0.015)
decoder     1,809      +0.006 (-0.039 to +0.056)  -0.009 (-0.046 to +0.029)  +0.006 (-0.044 to +0.057)  -0.010 (-0.054 to +0.031)
south       107        -0.021 (-0.027 to -0.002)  -0.029 (-0.051 to -0.016)  -0.001 (-0.011 to +0.013)  -0.009 (-0.037 to +0.008)
port        670        -0.004 (-0.022 to +0.014)  -0.010 (-0.027 to +0.009)  +0.000 (-0.021 to +0.018)  -0.006 (-0.027 to +0.012)
==========  =========  =========================  =========================  =========================  =========================

==============================================  ===============  ===============
clk_core at the registers, slow (ns)            Release 1.1      f2346be
==============================================  ===============  ===============
estimate                                        0.258            0.188
corrected estimate                              0.224            0.262
extraction                                      0.183            0.308
branch means, range on the estimate             0.070            0.079
branch means, range corrected                   0.051            0.034
==============================================  ===============  ===============

The west branch, which the estimate put 0.063 to 0.073 ns late, is now
within 0.012 ns, and the mean stage error of every kind of net but the six
SRAM leaves is within 1.4 ps on the layout of the fit and 1.7 ps on the
other. The branch means still range over 0.034 to 0.051 ns, as the
measured per-region capacitance left them (0.037 ns). The error is no
longer in a class but in a few long nets, each of which every register of a
branch passes. Summed along each register's path, on the layout of release
1.1, the trunk adds +12.7 ps to the west branch and +9.8 ps to the
equalizer, and the equalizer's tap +7.5 ps: the trunk segment that feeds
the equalizer reads 124 fF on the extraction against 112 fF corrected, and
the equalizer's stub of 864 um runs 72% on Metal5 through 4.6 cuts a pin,
with 10.7 ps more wire delay than its class. The north and south branches
lose 18 to 19 ps in their branch nets over the survivor rows: on the north
branch two nets of 730 and 910 um that run mostly on Metal4 and Metal5
depart from their class by +20% and -13% in capacitance, and the south
branch's nets outside the regions read 16 to 17% below theirs. Which layers the router gives a long net is
not known at placement, so these errors stay, and the corrected estimate
predicts the spread on the extraction to within about 0.05 ns rather than
exactly.

The clock tree stage was then run again alone on the placement of release
1.1 (``3_place`` of that build, ORFS ``do-4_1_cts`` at four threads) with
the table, and the layout routed in the same side folder through detailed
route (0 violations). Its routed database was extracted with the kit's
rules as the ECO stage does (``flow/extract.tcl``) and read at slow with
the capacitance scaled by 1.12, as sign-off's slow extraction is; the ECO
stage and sign-off did not run on it. The stage logged::

    [INFO FLW-0971] balanced 2 clk_core: 7219 registers, arrival 1.925 to 2.081 ns, spread 0.156 ns, SRAMs 1.491 to 1.568 ns
    [INFO FLW-0973] 539 clock pad buffers
    [INFO FLW-0987] 2374 clock nets estimated by 28 classes of .../flow/clock_wire.tsv

=================================================  ===================  ===================
clk_core at slow                                   Release 1.1          Balanced on the
                                                   (per-sink offsets)   class table
=================================================  ===================  ===================
pads                                               515                  539
hold cells, clock tree stage and global route      113 and 3            110 and 1
registers, as the balancing estimated them (ns)    1.911 to 2.081       1.925 to 2.081
registers, extraction (ns)                         1.916 to 2.100       1.926 to 2.110
spread, extraction (ns)                            0.183                0.183
SRAM clock pins, extraction (ns)                   1.510 to 1.624       1.508 to 1.621
range of the branch means of extraction less       0.032                0.040
corrected estimate (ns)
=================================================  ===================  ===================

Both ranges are measured with ``clock_wire_nets.tcl`` on the stage's
database after its hold repair, for release 1.1 with the offsets of
f2346be added to the estimate and against sign-off's extraction, for the
rerun against the extraction above. The class table reaches the spread that the
per-sink offsets reached on the placement they were measured on, 0.183 ns,
with the latest register 10 ps later. The equalizer and carrier branches
again end latest on the extraction (+0.020 and +0.017 ns against the
corrected estimate), through the trunk and the equalizer's tap as above.
This rerun shares its placement with the fit; no layout of another
placement was at hand, and the second layout of the check shares it too
(same checksum of ``3_5_place_dp``), so the table is not yet checked on a
placement other than the one it was fitted on. An older build with the
trunk rule on all five layers (its rule reads
``clock_trunk:0.32/0.4/0.4/0.4/0.4``) has a trunk class that the table
lacks, and the corrected estimate of its clock tree stage's database stops
on it (FLW-0979), as the balancing would.

The table is fitted again from the project's root on a layout's clock tree
stage database, its routed database and sign-off's slow extraction, and
checked on any number of layouts, each by a name and the same three files::

    python3 scripts/flow/clock_wire_fit.py fit --cts <4_1_cts.odb> \
      --routed <6_final.odb> --spef <slow_1p08V_125C.spef> \
      --source "<the layout>" --work <folder> --out flow/clock_wire.tsv
    python3 scripts/flow/clock_wire_fit.py check --table flow/clock_wire.tsv \
      --layout <name> <4_1_cts.odb> <6_final.odb> <slow_1p08V_125C.spef> \
      --work <folder>

Each runs its OpenROAD sessions two at a time with four threads each. The
fit stops when a net is in one database only, is not routed, or changes its
role or rule between the two.
