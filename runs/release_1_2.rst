Release 1.2: spare cells and AFE_CFG.IQ_SWAP
============================================

Release 1.2 puts spare cells into the base layout, carries four corrections
found in the review of release 1.1, and adds the register AFE_CFG (0x0D,
bit IQ_SWAP) as a metal-only change on that base. The base's RTL, bench,
outline, constraints' budgets and limits are those of release 1.1. The
change's RTL, model and bench are patches in ``eco/iq_swap/``.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` places a group of 23 cells at every point of a 200 um
grid where three rows of 40 um are free (floorplan notes, section Spare
cells): 44 groups, 1,012 cells and 15,887 um2, 1.49% of the standard-cell
area at placement. The first test build (d17, 2fef9f4) tied the spare
flip-flops' scan enable to the scan_en port's root net. The clock tree
stage's setup repair then ended 0.632 ns short on SCE pins (2,713 endpoints,
624 cells resized), where release 1.1 met with +0.101 ns::

    final |  0 | 624 | 77 | 0 | 0 | +0.4% | -0.632 | -5.6 | -552.8 | 2713 | u_afe_fifo/g_entry\[2\].pair\[31\]$_DFF_PN0_/SCE

Each spare flip-flop now takes the scan enable and reset nets of its nearest
ungated clk_core register (c326fa8), and the base build (d18) met at the
clock tree stage with +0.102 ns and 114 cells resized.

Trial mapping
~~~~~~~~~~~~~

``scripts/eco/trial_map.tcl`` mapped the change onto the placed spares of the
base build's routed layout before the ECO stage, and estimated each changed
net on the placement parasitics at slow. It took 57 spares: the register, 13
gates of decoding and read-back, 32 exchange multiplexers, 5 buffers along
the strip and 4 fan-out buffers of the select. Every net stays within the
kit's limits (0.3 pF on size-1 outputs, 1.2 pF on sg13g2_buf_4, 2.51 ns),
so the rule was kept:

=====================================  ====  ==========  =========  ==============
Nets                                   Nets  Longest     Heaviest   Slowest
                                             (um)        (pF)       (ns)
=====================================  ====  ==========  =========  ==============
FIFO words into the multiplexers       32    734         0.128      1.180
multiplexers into chip_data            32    431         0.081      0.521
select, register to the last buffer    5     817         0.162      0.268
select fan-out (8 multiplexers each)   4     631         0.151      0.252
register side, new nets                15    231         0.049      0.536
register side, existing nets           14    516         0.108      0.686
spare flip-flop's output (and chain)   1     844         0.165      1.040
tie nets that lost a pin               28    66          0.024      (constant)
=====================================  ====  ==========  =========  ==============

With the rule that passes over spares whose pins other nets cover (below,
The change on the base), the same trial took 57 spares again, 19 others
passed over, and the worst figures rose to 0.182 pF (on a select fan-out
buffer) and 1.425 ns (on a 1,019 um FIFO word net driven by an
sg13g2_nand2_1), still within the kit's limits.

Base build
~~~~~~~~~~

The base (flow of 1b516d0 with ``ECO_THREADS=8``) was built in a side build
(d18) that took the floorplan and global placement from the test build,
whose databases the flow rebuilt with the same checksums (2_4_floorplan_pdn
f8e064d); every stage from the resize step on ran afresh. Detailed
routing ended with 0 violations. The clock tree stage balanced clk_core to
0.170 ns on the corrected estimate (1.915 to 2.085 ns, 499 pads, 2,369
clock nets estimated by the 28 classes of ``flow/clock_wire.tsv``). The ECO
stage ran its three rounds and a last extraction::

    eco round 1 extracted slow setup wns 0.116 tns 0.000 hold wns 0.174 tns 0.000
    eco round 1 extracted fast setup wns 3.105 tns 0.000 hold wns 0.025 tns 0.000
    eco round 1 slow drivers buffered 534
    eco round 2 extracted fast setup wns 3.216 tns 0.000 hold wns 0.036 tns 0.000
    eco round 2 open nets 2 clock_trunk_1500_out clock_trunk_1501_out
    eco round 3 extracted fast setup wns 3.111 tns 0.000 hold wns 0.040 tns 0.000
    eco round 4 extracted slow setup wns 0.349 tns 0.000 hold wns 0.239 tns 0.000
    eco round 4 extracted fast setup wns 3.112 tns 0.000 hold wns 0.051 tns 0.000

In round 2 the extraction found two clk_core trunk nets open after the
router had rerouted their neighbours, with no violation reported, and the
stage routed them again in round 3. The final layout has 70,996 cells (no
fill), 193 delay cells, all 1,012 spares, and its regions are at most 59.1%
full (decoder; ``make check-floorplan-final``).

.. image:: layout_release_1_2_base.png
   :width: 800

Corrections of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each correction was measured on release 1.1 first (``runs/release_1_1.rst``
figures, sign-off's extraction) and then on the base of release 1.2.

=================================================  ===========================  ===========================
Item                                               Release 1.1                  Base of release 1.2
=================================================  ===========================  ===========================
clock balance table                                7,857 per-sink offsets of    28 classes of clock net
                                                   one layout
clk_core spread on the balancing's estimate (ns)   0.170                        0.170
slowest clock pin at slow, own check (ps)          119.4 (nominal file)         127.5 (slow file)
slowest data-net transition at slow (ns)           1.979 (o21ai_1)              1.007 (buf_1, ECO stage's
                                                                                slow file)
data drivers over 1.5 / 1.0 / 0.8 / 0.5 ns         27 / 276 / 527 / 1,510       0 / 1 / 4 / 1,062
hold at fast on the ECO stage's extraction (ns)    +0.037                       +0.051
setup at slow on the ECO stage's extraction (ns)   +0.128                       +0.349
=================================================  ===========================  ===========================

The data transitions come from ``scripts/flow/data_transitions.tcl``, on
sign-off's slow extraction for release 1.1 and on the ECO stage's slow file
for the base. The per-sink offsets stop the clock tree stage now (checks
selftest, FLW-0978).

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

Sign-off ran in two parts on the base layout, because the drc group takes
about 90 minutes: every group but coverage, mutants, gatesim, rtl, drc and
lvs (``--only ... -j 4``), and those six in a second run (``-j 3``). The
first part ended ``SIGNOFF PARTIAL eqrx (not signed off): 23 passed; not
applicable: frozen, rebuilt, levels, faults``, with no failure. The
second gave ``SIGNOFF PARTIAL eqrx (not signed off): 6 passed``: coverage
(98.9% of lines as before), lvs, rtl (7 of 7; 63 of 25,151 points rest on
random cycles, as in earlier runs), gatesim (24 of 24), mutants and drc with
the kit's extra rules (3 of 3, 7,049 s). So every group of sign-off passed on
the base, in two runs; the record check and a single whole run were not
made.

Worst paths on sign-off's extraction, functional mode::

    slow setup  u_survivor/read_sel[0] -> u_traceback/state[0]     library setup 0.355, slack +0.3493
    fast hold   u_survivor/u_write23/q[37] -> u_survivor/u_bank2   library hold 0.3775, slack +0.0510

Targets of the base against release 1.1, on sign-off's extraction and
per-instance power (``scripts/flow/clock_table.py``, sign-off's figures):

=================================================  ================  ===================  ==============
Target                                             Release 1.1       Base of release 1.2  Limit
=================================================  ================  ===================  ==============
power on the workload, typical (mW)                51.5              53.0                 at most 57.0
clock_power_mw of sign-off (mW)                    12.4              13.3                 at most 14.0
clock tree cell area (um2)                         41,793            42,811               at most 60,000
clk_core spread at the registers, slow (ns)        0.183             0.204                at most 0.30
clk_core latest register, slow (ns)                2.100             2.123                at most 2.2
hold delay cells (of them on scan inputs)          118 (12)          149 (48), and 44     at most 800
                                                                     spare delay cells    (200)
largest region fill, final layout                  57.8%             59.1% (decoder)      at most 60%
slowest clock pin, slow, own check (ps)            130.6             127.5                at most 150
setup at slow, hold at fast (ns)                   +0.128, +0.037    +0.349, +0.051       no negative,
                                                                                          hold 0.05
cell area (um2)                                    1,096,660         1,120,457            none set
static IR drop                                     0.13%             0.11%                3%
=================================================  ================  ===================  ==============

The clock table counts 193 delay cells, 44 of which are the spare groups'
unused ``sg13g2_dlygate4sd3_1``. Clock power rose by 0.9 mW with the 88
spare flip-flops on the tree and the 534 buffers of the ECO stage's
transition repair. The own checks (``make -k checks``) passed on the base:
the four-state reset check on the RTL and the final netlist, the scan shift
through all ten chains, clock slew (127.5 ps at slow, 72.6 ps at fast, in
both modes), TopMetal2 spacing and the floorplan check.

The change on the test build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the test build (d17), whose base was the flow's final layout without the
ECO stage, the change was mapped, routed and written as the variant
iq_swap. The first route held every other net and ended after 64 iterations
with 21 violations, all against held nets: the global router had not
counted the held wiring, and 20 of the shorts were at the output pin of a
spare multiplexer whose only Metal2 access a data net of the base covered.
With global routing before the hold and a second session that reroutes the
blocking data nets (10 of them, listed as neighbours), the route ended with
0 violations and 0 antenna violations in 7 minutes. On that layout:

* ``scripts/checks/eco_wiring.py``: 70,109 nets compared, 147 changed, all
  listed (137 of the change, 10 neighbours), no cell changed: PASS. With the
  change's list alone it failed (``unlisted net rerouted 10``), and on the
  test change of the check's development, routed by a plain detailed route,
  it failed on five unlisted nets, one of them a clock trunk.
* Sign-off of ``eqrx_iq_swap``: frozen passed 8 of 8 (cells_added,
  cells_removed, cells_moved, cells_resized 0; nets_rerouted 147), equiv
  with the synthesis of the patched RTL 6 of 6, structure 6 of 6 and
  crossings 13 of 13.

The change on the base
~~~~~~~~~~~~~~~~~~~~~~

On the base of release 1.2 the same route failed, because clock nets of the
base cover the only Metal2 access of three spare outputs, and clock nets are
never rerouted::

    eco route pass 1 detailed route 226.3 s, violations 30, antenna violations 1
    eco route clock net clock_leaf_634_out stays held: Short with eco_chip_data_11 on Metal2 at (310.4600, 516.9200)
    eco route clock net clock_leaf_623_out stays held: Short with eco_chip_data_14 on Metal2 at (314.3000, 510.6200)
    eco route clock net clock_branch_1418_out stays held: Short with eco_write_access on Metal2 at (3114.1400, 513.0950)

The spares' outputs were open when the base was routed, so the router was
free to cover them. The mapping now passes over a spare when another net's
Metal2 covers every track that reaches a pin it would connect (60 of the 264
spare multiplexer outputs on this base). It passed over 19 spares, still took
57, and the route came down to one short and one antenna violation, with no
clock net in either::

    [INFO FLW-0992] 57 spares taken, 19 passed over with a pin out of reach, 143 nets to route, select through 5 buffers and 4 fan-out buffers
    eco route pass 1 detailed route 139.0 s, violations 1, antenna violations 1
    eco route: pass 1: 1 routing violations, 1 antenna violations, unrouted: , held nets in violations: u_mac_out/net6355

The short is against a data net, which the second pass would reroute, but
the second pass did not start while an antenna violation remained. The
antenna violation is on the FIFO word net u_afe_fifo/_0008_ at a spare
multiplexer's A1 pin: the router put a 206 um Metal4 run on the gate that
reaches its driver only through a short jog on Metal5 (cumulative ratio
233.43 against 200), and jumper repair on the global route, which plans one
straight Metal4 run, does not see it.

Antenna violations after the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout around the violation (held wiring read from the base's final
database) explains the jog: between the driver's Metal4 run at x = 261.6 um
and the route's at x = 265.0 um lie a clock branch wire (clock_branch_1577_out) at 262.1 um and a
data net at 263.5 um, both on Metal4, so the two runs can only be joined a
layer below or above, and the router took Metal5. The global route's
jumpers go two layers up (Metal3 segments got Metal5 jumpers here), and the
layer two above Metal4 is frozen, so no margin mends a long Metal4 wire:
with margins of 10, 30 and 50% the repair inserted the same two jumpers on
other nets, and the detailed route ended on the same violation. Repair after
the detailed route found the violation and, with diodes barred, changed
nothing.

A metal-only change has no diode to add, so the mapping takes another spare
instead (``flow/eco_map_route.sh``): the route now runs
its second pass when an antenna violation remains, and when it still ends
with antenna violations and nothing else it lists the pins in
``6_0_antenna_pins.txt``; the script keeps those spares out
(``flow/eco_apply.tcl``, AVOID) and maps and routes again, three rounds at
most. On the base (d18, 6 threads)::

    eco map and route, round 1, spares kept out: 0
    eco route pass 1 detailed route 131.2 s, violations 1, antenna violations 1
    eco route pass 2 detailed route 116.5 s, violations 0, antenna violations 1
    eco route antenna violation at spare_01_2_mux2_1_3/A1
    eco map and route, round 2, spares kept out: 1
    [INFO FLW-0992] 57 spares taken, 19 passed over with a pin out of reach, 141 nets to route, select through 5 buffers and 4 fan-out buffers
    eco route pass 1 detailed route 134.4 s, violations 1, antenna violations 0
    eco route pass 2 detailed route 105.0 s, violations 0, antenna violations 0
    eco map and route: routed in round 2

The wiring check passed (70,732 nets compared, 142 changed: 141 of the
change and the one neighbour u_mac_out/net6355, no cell changed).

A fanout of nine
~~~~~~~~~~~~~~~~

The first sign-off of that layout (every group but the six slowest) failed
electrical on one pin: ``u_reg_file/fanout2052/X 9 (at most 8)``, in every
mode and corner. The mapping had moved the AFE_CFG flip-flop's reset onto the
read flop's reset net, which already drove eight inputs, although the
spare's own reset net comes from the same reset source through buffers. The
mapping now keeps the spare's reset when a chain of buffers joins it to the
read flop's, and stops (FLW-0950) when any net that it touches would drive
more than the library's fanout limit of 8. With the old reset rule forced,
the stop fires::

    [ERROR FLW-0950] u_reg_file/net2041 would drive 9 inputs, over the fanout limit of 8

Sign-off of the change on the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both fixes the change took 57 spares in two rounds as above, routed
141 nets and one neighbour, and passed its wiring check. Sign-off of
``eqrx_iq_swap`` on it, every group but coverage, mutants, gatesim, rtl, drc
and lvs (``--only ... -j 7``), gave ``SIGNOFF PARTIAL eqrx_iq_swap (not
signed off): 24 passed; not applicable: rebuilt, levels, faults``, with no
failure: frozen 8 of 8 (no cell added, removed, moved or resized;
nets_rerouted 142), equiv 6 of 6 against the synthesis of the patched RTL,
electrical 19 of 19, antenna, routing, crossings and slack. Its worst setup
path at slow is a changed one, from the FIFO's read pointer through the
read multiplexer and an exchange multiplexer::

    slow setup  u_afe_fifo/read_ptr[1] -> u_afe_fifo/chip_data[20]/D   slack +0.1862
    fast hold   as the base                                            slack +0.0510

Power on the workload is 53.04 mW, as the base's figure to the tenth.

.. image:: layout_release_1_2_iq_swap.png
   :width: 800

The picture marks the spares in use and the change's wiring: the exchange
multiplexers around the FIFO in the west and the select, which crosses the
strip from the register file in the east through five spare buffers.

Clean build and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The release was built in a fresh clone of 3bbdce1 with an empty build folder
(r20). ``make eco ECO_THREADS=8`` reached the base GDS in 55 minutes and the
ECO stage's GDS in 111. Every stage database from the floorplan to the
ECO stage's final database has the checksum of the side build (d18), so the
base figures above stand for this build. The clone was then brought to
d9938fb, which changes no input of the base since 1b516d0 (only the
change's mapping and route scripts and the make targets around them), and
``make signoff SIGNOFF_ARGS=--record ECO_THREADS=8`` went on from the base in
the same build folder. The change routed in two rounds as on the side
build, with a database of the same checksum::

    eco route antenna violation at spare_01_2_mux2_1_3/A1
    [INFO FLW-0992] 57 spares taken, 19 passed over with a pin out of reach, 141 nets to route, select through 5 buffers and 4 fan-out buffers
    eco map and route: routed in round 2
    eco wiring: cells 348544 before, 348544 after; nets compared 70732, nets changed 142 (142 listed, 0 not), nets in the list 142, listed nets joined 142
    SIGNOFF PASS eqrx_iq_swap: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS eqrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc with the kit's extra rules took 7,509 s for the base and 7,409 s for
the change. Every own check passed on both layouts (``make -k checks
checks-iq-swap``): the four-state reset check on the RTL and both final
netlists, the scan shift through all ten chains (7,939 flip-flops), clock
slew (127.5 ps at slow and 72.6 ps at fast on each layout's own extraction),
TopMetal2 spacing, the floorplan check with every region at most 59.1%, and
the change's wiring check. ``make signoff`` ended with status 0 after 2 h
23 min, 4 h 14 min from the empty folder. ``runs/signoff.csv`` is its
record of both configurations.

The change against the base, on sign-off's figures and
``scripts/eco/changed_paths.tcl`` with sign-off's slow extraction:

==========================================  ===============  ===============
Figure                                      Base             Change
==========================================  ===============  ===============
setup at slow (ns)                          +0.349           +0.186
hold at fast (ns)                           +0.051           +0.051
clk_core paths into chip_data, slow (ns)    +1.427           +0.186
crossing bound into chip_data, slow (ns)    +5.719           +4.161
select, AFE_CFG to chip_data, slow (ns)     none             +2.699
AFE_CFG write, slow (ns)                    none             +4.367
power on the workload, typical (mW)         52.96            53.04
clock_power_mw (mW)                         13.31            13.31
wire length (mm)                            3,585.3          3,613.5
cells added, removed, moved, resized        none             0, 0, 0, 0
nets rerouted                               none             142
bench cycles per 1,000 chips                4,000            4,000
==========================================  ===============  ===============

The worst setup path of the change is a FIFO read through a changed word
net. The FIFO's read multiplexer (an ``sg13g2_nand2_1``) now drives 99 fF to
two exchange multiplexers, at 0.92 ns of transition, over the 0.8 ns to which
the ECO stage holds the base's data nets but within the kit's limit. A
metal-only change cannot resize it, and the path keeps +0.186 ns. The
slowest of the word nets is u_afe_fifo/_0026_ (``sg13g2_nand2_1``, 815 um,
1.231 ns, against 1.425 ns in the trial estimate), and ten data nets of the
change's layout are over 0.8 ns (``scripts/flow/data_transitions.tcl`` on
sign-off's slow extraction), against four in the base::

    2   99.1951    0.9236    0.8046    7.7807 v u_afe_fifo/_1473_/Y (sg13g2_nand2_1)
    1   70.8028    0.3852    0.7539    8.5346 v spare_02_2_mux2_1_5/X (sg13g2_mux2_1)
                   0.3858    0.0148    8.5493 v u_afe_fifo/chip_data[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Sign-off's mutants draw of the change is that of the base (27 of 30 and 18
of 20 caught, the same survivors), since the draw comes from each
expression's text, and none of its mutants lies in the new logic.

The RTL check of both runs left compare points of the equalizer's group
sums to 20,000 random cycles, as in earlier releases: 63 of 25,151 for the
base and 69 of 25,154 for the change, so it is not a full proof.

Release runs and views
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` wrote ``runs/signoff.csv``, committed as da35816. In a fresh
clone of da35816 whose build folder was the clean build's, ``signoff run
signoff/eqrx.toml --release -j 7`` and ``signoff run
signoff/eqrx_iq_swap.toml --release -j 7`` ran side by side, each with its
own output folder::

    SIGNOFF PASS eqrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqrx_iq_swap: 31 passed; not applicable: rebuilt, levels, faults

Both records matched (16 of 16 figures each) in 23 and 25 minutes. The RTL
check again left 63 and 69 points to random cycles. ``make -o iq-swap
handoff`` then wrote the nine views of the change's layout in 4 minutes.
Their netlist, abstract and both timing models are byte for byte those that
the integration notes were read from (written from the side build's change
layout, which has the same checksum), and the SPEF and GDS differ only in
their date records.

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clean build went on from 3bbdce1 to d9938fb between the base and the
  change, as above, rather than starting at one commit.
* The hand-made mutants of the new logic, with which the change's bench was
  written (144, all caught), are not in the repository, and sign-off's draw
  has none in that logic.
* The change's FIFO word nets reach 1.231 ns of transition, above the
  0.8 ns that the base's data nets are held to.
* The per-class clock corrections were checked on a second layout of the
  same placement only; the base is the first different placement balanced
  on them (0.204 ns at slow on sign-off's extraction).
