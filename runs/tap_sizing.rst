Tap count from the first synthesis
==================================

The tap count is the only sizing parameter of the block, and the
specification asks for the value from 8 to 16 that comes nearest to 32,000
logic cells. The RTL at commit 4b5bdde was synthesized flat with Yosys and ABC
against the slow-corner Liberty (``scripts/count_cells.sh TAPS``), with the
kit's clock gate and the SRAMs as black boxes and without scan. Logic cells
leave out ABC's buffers.

====  ============  =======  ===============  ==========================
TAPS  Logic cells   Flops    Clock gates      Cell area (um2)
====  ============  =======  ===============  ==========================
8     50,250        7,741    231              822,651
12    61,754        8,703    261              977,042
16    73,127        9,665    291              1,132,702
====  ============  =======  ===============  ==========================

Each tap costs about 2,880 cells, nearly all of them in its three multipliers
(one 16 x 8 filter multiplier and two 12 x 8 update multipliers) and its two
24-bit accumulators. The kit has no full-adder cell, so ABC builds every
adder bit from several gates, and the count per tap is about one and a half
times the plan's. The rest of the block (front end and detector about 9,500
cells, decoder about 7,200, carrier loop about 5,800, register port and file
about 900) is also above the plan's estimates for the same reason.

Every value lies above 32,000, so TAPS = 8 is the nearest and is the build.
The reference model decodes every case with no bit error at TAPS = 8 (EVM
about -20 dB, as at 12), and the trace case was regenerated for it.

The cell area of 0.82 mm2 plus 0.47 mm2 of SRAM gives, at 52% starting
utilization, a core of about 2.49 mm2, so a 4:1 strip of about 3,150 by
790 um before scan. The floorplan derives its outline from the synthesized
netlist itself.
