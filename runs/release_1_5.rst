Release 1.5: both layouts with the receive mends
================================================

Release 1.5 lays out the strip and the derivative again from the netlist of
the mended RTL (runs, "Receive mends after release 1.4"). The new queue, the
read rules and the survivor ring add about 29,300 um2 of cells (867,944 to
897,252 um2), which no spare group could take, so neither layout could follow by a
metal-only change, and both were built from an empty folder by a new run.
The strip keeps its outline, settings and clock wire table. The derivative
keeps its settings but for two changes that answer the misses of release
1.4.

Builds
~~~~~~

Both layouts were built side by side from an empty build folder, in fresh
clones of ae69ad1, 8 threads each::

    make signoff SIGNOFF_ARGS=--record ECO_THREADS=8
    make signoff LAYOUT=2to1 SIGNOFF_ARGS=--record ECO_THREADS=8 SIGNOFF_CORES=12

The clones were brought forward to ff2dd21 before the sign-off stage, which
changes only documents, bench tests and their cases; the RTL, flow,
constraints and design files are those of ae69ad1. The synthesized netlist
is the same file in both builds.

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

Strip placement
~~~~~~~~~~~~~~~

After the placement stage the strip missed by 1.039 ns inside the carrier
loop (``u_carrier_loop/z_tag[15]`` to ``freq[5]``, 57 levels). Setup repair
had left a string of 40 single buffers (``rebuffer8919`` to
``rebuffer8959``) within 35 um, 3.5 ns of the path. The strip keeps two
placement repair passes, which do not bypass such strings after legalizing,
and the clock tree stage's bypass took them out::

    [INFO FLW-0923] clock tree repair: 44 chained buffers bypassed

After the clock tree stage the strip's worst path was the same loop at
-0.102 ns (placement wires, ideal data paths), and the derivative's
-0.414 ns in the preamble detector (``stage[2]`` to ``part[26]``).

Route
~~~~~

Global routing left no overflow in either layout, and detailed routing
ended with no violation. The derivative's ECO stage met on its third
extraction::

    eco round 3 met 1: setup slow 1, hold slow 1, setup fast 1, hold fast 1, slew violations 0, capacitance violations 0, fanout violations 0, drivers over 1.00 ns 0

Sign-off
~~~~~~~~

The recorded sign-off runs had not ended when this record was written. The
checks that had ended, from each configuration's log:

=================  ==============================  ==============================
Configuration      Passed                          Failed
=================  ==============================  ==============================
eqrx_2to1_150      lock, design, size, structure,  none so far (DRC, rtl and the
                   placement, bench, antenna,      record group not ended)
                   equiv, coverage, crossings,
                   grid, parasitics, electrical,
                   slack, corners, exceptions,
                   clocks, sdc, constrained,
                   macros, power, routing, lvs,
                   ir, gatesim (24 of 24)
eqrx_150 (strip)   lock, design, size, structure,  slack, crossings
                   equiv, placement, grid,
                   antenna, parasitics,
                   electrical, corners, bench,
                   coverage, exceptions, clocks,
                   constrained, sdc, power,
                   macros
eqrx (strip)       lock, design, size, structure,  crossings
                   bench, equiv, placement,
                   antenna, coverage,
                   electrical, parasitics, grid,
                   slack, corners, exceptions,
                   clocks, constrained, sdc,
                   macros
=================  ==============================  ==============================

The strip misses setup at 150 MHz::

    fail setup/func/slow_1p08V_125C: -0.056045 ns (at least 0), u_carrier_loop/z_tag[15]$_DFF_PN0_/Q to u_carrier_loop/freq[17]$_DFF_PN0_/D; 8 of 17212 endpoints miss, by 0.4199 ns in all

This is the carrier loop path on which placement had strung 40 buffers.
The strip keeps two placement repair passes; the derivative's third pass,
which bypasses such strings after legalizing, is the next attempt. Both
strip grades also fail the crossing check on a spare flip-flop::

    fail reset/rst_core_n: rst_core_n to spare_13_2_sdfrbpq_1_2: stage 1 of 2 (spare_13_2_sdfrbpq_1_2) must feed one flip-flop of its own clock and nothing else, and feeds nothing

Spare flip-flops keep their reset pins on the local clk_core reset, and this
one stands where the check takes it for a synchronizer's first stage. It
was not examined further. The own checks (clock slew, core fill and the
others) had not run on either layout. Both misses stand in
``signoff/pending``.
