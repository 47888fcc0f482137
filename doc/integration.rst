Integration
===========

Oban-EQRX (top module ``eqrx``) is delivered as a hard block for IHP SG13G2.
It is implemented flat with six SRAM macros inside, one supply pair, three
mutually asynchronous clocks and full scan, in two layouts of the same
netlist: the base, a 4:1 strip timed at 133 and 150 MHz, and the
derivative, a 2:1 outline timed at 150 MHz (section Derivative in a 2:1
outline). Section Sign-off status gives what is open on each. Signal pins are on the west and east edges only, and the
supply pins are TopMetal2 straps that run from the west to the east edge.
The sections below describe the base unless they name the derivative. The function, the clocking and the resets are
specified in the Oban-EQRX specification, and the ports and registers in the
Oban-EQRX interface description.

Deliverables
------------

No layout view is kept in the repository. ``make handoff`` writes the views
into ``build/handoff`` from the layout that the ECO stage repairs (the flow
variant eco), and fails if one of its inputs is missing, a view comes out
empty or the constraints do not read back as the project's (section
Hand-off constraints). The one layout serves both speed grades, and ``sdc``
holds standalone constraints for each of them. Release 1.2, whose layout
carries AFE_CFG as a metal-only change on its base, is rebuilt from its own
commit (da35816) with the targets of that commit.

========================  ========================================  ==========
File                      Contents                                  Made by
========================  ========================================  ==========
``eqrx.gds``              full layout, SRAM macro layouts merged    ECO stage
``eqrx.v``                final Verilog netlist, scan chains        OpenROAD
                          stitched, timing repaired, antenna
                          diodes kept
``eqrx_slow_maxrc.spef``  parasitics of the final wiring at the     ECO stage
                          slow corner, maximum RC
``eqrx_fast_minrc.spef``  parasitics of the final wiring at the     ECO stage
                          fast corner, minimum RC
``eqrx.lef``              abstract with the outline, signal pins,   OpenROAD
                          TopMetal2 supply pins and routing
                          obstructions
``eqrx_slow.lib``         timing model at slow_1p08V_125C           OpenROAD
``eqrx_fast.lib``         timing model at fast_1p32V_m40C           OpenROAD
``sdc/*.sdc``             standalone constraints, one file for      OpenROAD
                          each mode and corner
========================  ========================================  ==========

The GDS and the parasitic files are copied from the ECO stage as they stand.
Both parasitic files come from the ECO stage's last extraction of the final
wiring with the kit's rules. The slow file carries 1.12 times and the fast
file 0.88 times the typical capacitance, as sign-off does.

OpenROAD writes the netlist (``write_verilog``), the abstract
(``write_abstract_lef``) and the models (``write_timing_model``) from the
final database, in ``scripts/flow/views.tcl``. The netlist leaves out the
fillers but keeps the 242 antenna diodes, whose pins the parasitic files
name. On the ECO stage's own netlist, which lacks them, sta reads those
nets' parasitics in part, and on the release 1.3 layout it found 0.050 ns
of hold slack at fast instead of sign-off's 0.062 ns. Each model is written
in a session of its own that loads only the corner's Liberty for the cells
and the SRAMs (the SRAMs' fast view is fast_1p32V_m55C) and the corner's
parasitic file. With both corners loaded the fast model would take the
slow clock-to-output delays.

The models are written in functional mode from ``constraints/views.sdc``,
which reads the functional constraints without the driving cell of the
inputs. With the driving cell, ``write_timing_model`` counts the
``sg13g2_buf_4`` delay into every arc, and the chip's own driver would then
be counted twice. Clocks are propagated and their source latency is 0, so
each clock pin carries the block's insertion delay as a minimum and a maximum
clock tree path, and every arc counts from an ideal edge at the pin.
test_mode and scan_en are held at 0, so they and the scan inputs have no
arcs, while the scan outputs keep their clock-to-output arcs. The reset pins
have setup arcs only, from the bound of one core period.

The flow repairs timing against a constraint file of its own, which leaves
scan_en free. Neither that file nor the models' constraint file is a
deliverable.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints set each port budget against the mean clock
arrival at the block's registers. They place it with ``-reference_pin`` on
the register nearest that mean, through a helper of the sign-off command
that they source. The hand-off's constraints hold the same budgets as plain
numbers against the clock alone and source no file, so a tool reads each
of them on its own with the netlist and the parasitic file of its corner.
``scripts/flow/handoff_sdc.tcl`` writes them for one layout and the grades
that it is timed at.

===================================  ====================================
File                                 Mode
===================================  ====================================
``sdc/LAYOUT_func_133_CORNER.sdc``   functional, 133 MHz grade
``sdc/LAYOUT_func_150_CORNER.sdc``   functional, 150 MHz grade
``sdc/LAYOUT_shift_CORNER.sdc``      scan shift, shared by the grades
===================================  ====================================

LAYOUT is ``eqrx`` for the base layout, which has the files of both grades.
The derivative in the 2:1 outline has the 150 MHz grade only and has
the 150 MHz and shift files. CORNER is slow (maximum RC) or fast (minimum
RC). The first lines of each file name its generator, the layout, the
mode, the grade and the corner.

Each file is written in an OpenROAD session that loads the final database,
the corner's Liberty for the cells and the SRAMs and the corner's parasitic
file only, because with both corners loaded the fast corner would read the
slow arrivals. The project's constraints of the mode are read as the flow
reads them after the clock tree, the clocks are propagated, and
``write_sdc`` writes the clocks, uncertainties, derates, case analysis,
drive and load, exceptions and transition limits. Every port delay that it
writes against a reference pin is then written against its clock alone,
moved by the clock latency at that pin, an input delay later and an output
delay earlier. A -max delay takes the late latency and a -min delay the
early one, as OpenSTA times a delay against a reference pin, and both carry
the constraints' 5% derate. The delays count from the clock edge at the
clock port, with the block's clocks propagated, and they hold for that
layout and corner only.

The clock latency at each corner's reference register on the strip's
release 1.5 layout is given early and late, in ns:

========  ================  ================
Clock     Slow              Fast
========  ================  ================
clk_core  1.816, 2.008      0.790, 0.873
clk_afe   0.971, 1.073      0.411, 0.454
clk_reg   0.807, 0.892      0.339, 0.375
========  ================  ================

An input budget of 0.0 to 6.0 ns on afe_valid is thus written at slow as
0.970544 ns (-min) and 7.072706 ns (-max) against clk_afe, and the output
budget of 0.0 to 3.4 ns on mac_valid as -1.816331 and 1.392476 ns against
clk_core.

``make check-handoff-sdc``, the last step of ``make handoff-views``, reads
every file back (``scripts/checks/handoff_sdc.tcl``). For each mode and
corner, sta reads the hand-off folder's netlist, the corner's parasitic
file and the written file with the kit's Liberty and nothing else, and
OpenROAD reads the project's constraints of the mode on the final database
and the same extraction, as sign-off does. Exceptions are held back while
the delays are measured, because a false path from a port leaves it no
arrival. Both sides give, for every port delay, the arrival that an input
delay seeds at its port and the delay that an output delay sets at its path
ends, less any reference pin's latency, per clock, for -min and -max and
for rising and falling data. The worst setup and hold slack with every
exception in place are compared as well. The check fails on any figure
that differs by more than 0.0001 ns, on a delay or figure found on one side
only, on any message while a file is read and on a file that is missing or
that the layout's grades do not ask for. The self test of the own checks
sees it fail on a delay moved by 10 ps, a delay left out, an unknown
command and a missing file.

On the strip's release 1.5 layout (the ECO stage's result of its second
build, ``make handoff-views`` at 561eea5) every file passed. The target
took 22 minutes on a machine that also ran both grades' sign-off.

=========  =======  =====  =======  ==============  ==========  =========
Mode       Corner   Ports  Figures  Largest         Setup       Hold
                                    difference      slack (ns)  slack (ns)
                                    (ns)
=========  =======  =====  =======  ==============  ==========  =========
func_133   slow     93     372      0.000000        0.9384      0.2590
func_133   fast     93     372      0.000001        3.0505      0.0619
func_150   slow     93     372      0.000000        0.1044      0.2590
func_150   fast     93     372      0.000001        2.2165      0.0619
shift      slow     94     384      0.000001        24.5520     0.2590
shift      fast     94     384      0.000000        27.8889     0.0619
=========  =======  =====  =======  ==============  ==========  =========

The largest differences are the rounding of the written figures to 1 fs.

Pins and supplies
-----------------

=========================================  ======  ============================
Pins                                       Edge    Layer
=========================================  ======  ============================
afe_valid, afe_i, afe_q, clk_afe,          west    Metal3
rst_afe_n, scan_afe_in, scan_afe_out
every other signal pin                     east    Metal3
VDD, VSS                                   length  TopMetal2 straps
=========================================  ======  ============================

No signal pin is placed on a long edge. On each short edge the pins keep to
the span that no SRAM and its 10 um keep-out cover.

The supply pins are horizontal TopMetal2 straps, 10 um wide, alternating VDD
and VSS at a pitch of 100 um per pair with 40 um between neighbours. They run
from the west edge to the east edge and end on the boundary, so the chip can
feed them from either short edge or lay its own TopMetal2 on top of them. The
block uses TopMetal1 and every layer below it for its own grid and routing,
and no chip wiring may cross it on those layers. Chip metal on TopMetal2 that
runs beside a strap must keep 5 um from it where either line is wider than
5 um over a parallel run of more than 50 um (TM2.bR). This is a recommended
rule of the kit, and the project's TopMetal2 spacing check can be run on the
chip GDS to find it.

There is one power domain. The periphery and array supplies of the SRAMs
(VDD! and VDDARRAY!) are joined to VDD and their VSS! to VSS inside the block.

Routing obstructions
~~~~~~~~~~~~~~~~~~~~

The abstract obstructs every layer that the block uses for its own wiring
with one rectangle over the extent of its shapes. That extent leaves 2.375 um
free along the south edge and 4.365 um along the north edge.

==============================  ========================================
Layers                          Obstructed area (um)
==============================  ========================================
Metal1 to Metal5, TopMetal1     x 0 to 3258.785, y 2.375 to 813.33
TopMetal2                       none (the straps are pins)
==============================  ========================================

TopMetal2 holds nothing but the supply straps, so the chip may route on it
between them at the spacing given above.

Static IR drop
~~~~~~~~~~~~~~

The static drop inside the block, from the straps to every cell, must stay
within 3% of the supply on each rail at the power of the sustained workload.
This is the block's own share of the chip's budget. Sign-off of the strip's
release 1.5 layout reads a worst drop of 0.10% at 133 MHz and 0.12% at
150 MHz, with ideal supplies at the straps. Drops add across levels, so the chip's grid must deliver the
straps within the chip budget less 3%.

Clocks
------

========  ======  ============  ============  ===================================
Clock     Edge    133 MHz       150 MHz       Domain
                  grade         grade
========  ======  ============  ============  ===================================
clk_core  east    7.5 ns        6.666 ns      receive path, SRAMs, MAC link,
                                              register file
clk_afe   west    15 ns         13.332 ns     AFE input registers, FIFO write side
clk_reg   east    20 ns         20 ns         register-port handshake, reg_irq
========  ======  ============  ============  ===================================

The block has one layout for both grades. At 133 MHz the AFE delivers
66.7 MS/s and the block 33.3 Mchip/s, at 150 MHz 75 MS/s and 37.5 Mchip/s.

The three clocks are asynchronous to each other and need no phase or
frequency relation. clk_afe may run fast or slow against clk_core, and the
longest frame that the capture ring absorbs at a given offset is derived in the
Oban-EQRX specification, section Elastic ring. Every crossing inside the block
ends in a two-stage synchronizer or is a held word qualified by one, and is
bounded to one core period. The chip must treat paths between the three clocks
as asynchronous.

The block is timed with 225 ps setup and 50 ps hold uncertainty on every
clock and 5% on-chip variation. The chip's clock sources must fit within that
uncertainty.

Port timing
-----------

Budgets count from the mean arrival of the pin's clock at the block's own
registers, not from the clock pin. The clock tree inside the block is built
to clock the registers on port paths within 500 ps of that mean. An input
delay is the time after the mean arrival at which the chip has the input
stable, and an output delay is the time that the chip's logic needs after the
output before the next mean arrival. A minimum of 0.0 ns lets an input change
right at the mean arrival and keeps an output from changing before it. The
last column is what remains for the block, before uncertainty.

==========================================  ========  ==========  ==========  ========  ========
Ports                                       Clock     Input (ns)  Output      Block at  Block at
                                                                  (ns)        133 MHz   150 MHz
                                                                              (ns)      (ns)
==========================================  ========  ==========  ==========  ========  ========
afe_valid, afe_i, afe_q                     clk_afe   0.0 to 6.0              9.0       7.332
mac_ready                                   clk_core  0.0 to 3.0              4.5       3.666
mac_data, mac_valid, mac_last, mac_error    clk_core              0.0 to 3.4  4.1       3.266
reg_req, reg_we, reg_addr, reg_wdata        clk_reg   0.0 to 9.0              11.0      11.0
reg_ack, reg_rdata, reg_irq                 clk_reg               0.0 to 9.0  11.0      11.0
==========================================  ========  ==========  ==========  ========  ========

The budgets at the ports are the same in both grades, since they are the
external devices' own timing, so the block's share shrinks with the period.

Every input is timed as driven by ``sg13g2_buf_4`` and every output with a
20 fF load. The paths from the reset pins are bounded to one core period, and
test_mode and scan_en are held at 0 in functional mode.

Timing model figures
~~~~~~~~~~~~~~~~~~~~

The figures in this section were read by ``scripts/flow/model_figures.py``
from the models of the strip's release 1.5 layout, which ``make
handoff-views`` wrote (runs, "Release 1.5"). Clock latency is given for the rising edge, from
the model's minimum to its maximum clock tree path between the clock pin and
the block's registers.

========  ================  ================
Clock     Slow (ns)         Fast (ns)
========  ================  ================
clk_core  1.360 to 1.970    0.602 to 0.874
clk_afe   0.904 to 1.016    0.388 to 0.429
clk_reg   0.749 to 0.853    0.314 to 0.357
========  ================  ================

Each port figure is the larger of the rising and falling values. Setup and
hold count from the clock edge at the block's pin. The models give each
output the capacitance of its net inside the block as the pin's own (36.4 fF
for mac_valid at slow), and a chip's timing adds that to the load it puts on
the pin, so the clock-to-output delay is read at the pin's capacitance plus
the 20 fF load of the constraints. The
budgets count from the mean clock arrival inside the block, so an input
whose path is shorter than its clock tree has a negative setup and a
positive hold, as afe_valid has. The AFE interface has no
functional output.

==========  ========  ===============  =========  =========
Port        Clock     Arc              Slow (ns)  Fast (ns)
==========  ========  ===============  =========  =========
afe_valid   clk_afe   setup            -0.310     -0.149
afe_valid   clk_afe   hold             0.453      0.202
mac_ready   clk_core  setup            0.872      0.259
mac_ready   clk_core  hold             0.866      0.407
mac_valid   clk_core  clock to output  2.808      1.160
reg_req     clk_reg   setup            0.910      0.293
reg_req     clk_reg   hold             0.048      0.031
reg_ack     clk_reg   clock to output  1.578      0.641
==========  ========  ===============  =========  =========

The capacitance of a pin is that of its net inside the block, with the
corner's parasitics.

==========  =========  =========
Pin         Slow (fF)  Fast (fF)
==========  =========  =========
afe_valid   44.2       35.5
mac_ready   33.4       27.0
reg_req     5.2        4.9
clk_core    17.2       19.4
clk_afe     17.6       19.7
clk_reg     17.4       19.6
test_mode   18.2       20.1
==========  =========  =========

Each clock pin drives a single ``sg13g2_buf_16`` at the pin, the first stage
of its clock tree, and test_mode is buffered at its pin in the same way. The
capacitance of these four pins is therefore little more than that of the
buffer's input. test_mode's buffer drives five ``sg13g2_buf_8`` along the
strip, each for at most seven of its 34 loads. test_mode is a static level
in every mode.

Resets
------

rst_core_n, rst_afe_n and rst_reg_n are active low and asserted
asynchronously. Each is released through a two-stage synchronizer in its own
domain, and reaches the other domains only as a synchronized clear.

* At power-on all three resets must be asserted together.
* Every assertion must last at least 100 ns with the clocks running, because
  the length is counted in periods of clk_reg for each synchronizer that must
  see it.
* The resets may be released in any order, and no release has to wait for
  another.
* After power-on each reset may be asserted alone. What it clears in its own
  and in the other domains is given in the Oban-EQRX specification, section
  Resets.

No port accepts a transfer while the logic behind it is in reset. Samples are
ignored, a register request is held until the core leaves reset, and
mac_valid stays low. The first AFE sample is accepted 3 to 6 clk_afe cycles
after the later of the rst_afe_n and rst_core_n releases. Samples offered
before it are dropped.

Test
----

test_mode and scan_en must be tied to 0 in normal operation. With test_mode at
1 the reset synchronizers are bypassed, so the resets act directly from the
pins, and every clock runs at 40 ns. The tester asserts the resets with the
clocks stopped, and holds every reset pin high while it shifts and captures.

==================================  ========  ======  ======  ==========
Chain ports                         Clock     Edge    Chains  Length
==================================  ========  ======  ======  ==========
scan_core_in[n], scan_core_out[n]   clk_core  east    8       962 to 969
scan_afe_in, scan_afe_out           clk_afe   west    1       577
scan_reg_in, scan_reg_out           clk_reg   east    1       56
==================================  ========  ======  ======  ==========

Every flip-flop is on a chain, and each chain keeps to one clock domain. The
chains are stitched by the implementation flow, and the RTL drives the scan
outputs low until then. After the clock tree the flow reorders each chain so
that neighbours share a clock leaf where they can. The order on a chain is
therefore given by the final netlist alone, and test patterns must be made
from the netlist of the same release. The lengths were counted in the
strip's final netlist of release 1.5 by the floorplan check, 8,346
flip-flops in all, 88 of them the spare groups' (section Metal-only
changes), which are on the core chains whether a change takes them or not.
The core chains 0 to 7 hold 962, 963, 963, 966, 969, 963, 964 and 963
flip-flops. A full load or unload therefore takes 969 shifts, 38.8 us at
40 ns. The chains do not invert.

=========  =========  =======  ===============================
Phase      test_mode  scan_en  Clock period
=========  =========  =======  ===============================
Shift      1          1        40 ns or longer
Capture    1          0        40 ns or longer
Normal     0          0        as in the Clocks section
=========  =========  =======  ===============================

While scan_en is 1 every scan flip-flop takes its scan input, and every
clock gate passes its clock, because scan_en is also the gates' test enable.
A chain shifts on the rising edge of its own clock. No chain crosses a clock
domain, so shifting needs no lockup latch and no phase relation between the
three clocks. Each capture pulse clocks one clock domain only, and the other
two clocks stay stopped while it is applied. Shift mode is timed with all
three clocks at 40 ns and scan_en free, which covers a capture within one
domain at 40 ns as well. Paths between the domains are not covered, because
the shift constraints cut hold between clk_core, clk_afe and clk_reg as the
functional ones do, and a capture that pulsed two clocks together could
fail hold at the register port's request synchronizer and request word and
at the FIFO's write-pointer synchronizer. The tester budget is 10 ns on
every port in shift mode, scan_en included. The SRAMs are not on a chain and
have no test access at the block pins.

SRAM macros
-----------

==========================  ===================================  ===============  =====
Instances                   Kit cell                             Size (um)        Count
==========================  ===================================  ===============  =====
u_capture/u_bank0, u_bank1  ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  2
u_survivor/u_bank0 to 3     ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78  4
==========================  ===================================  ===============  =====

The survivor banks lie in pairs from the east core edge, banks 0 and 1 on the
north edge and banks 2 and 3 mirrored on the south edge. The capture banks
continue the north row westward over the equalizer. Every macro has its pins
towards the logic in the middle of the strip.

The pins below are tied off in the same way on all six macros. In the
delivered layouts every bit has a tie cell of its own (``sg13g2_tiehi`` or
``sg13g2_tielo``). Main's flow shares each kind of tie cell at one macro
among runs of up to eight pins. A_REN is driven as the inverse of A_WEN.

==========================================  =====  ================================
Macro pins                                  Tied   Reason
==========================================  =====  ================================
A_DLY                                       1      as the kit's macro description
                                                   recommends
A_BM (every bit)                            1      every write covers the whole
                                                   word
A_BIST_EN                                   0      the functional port is selected
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN,         0      BIST port unused
A_BIST_REN
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM          0      BIST port unused
(every bit)
==========================================  =====  ================================

The macros' BIST therefore cannot be reached from the chip.

Handshakes
----------

The register port is a request and acknowledge handshake in clk_reg. The host
holds reg_req and its address and data until it samples reg_ack, which is
high for one cycle with reg_rdata, and then holds reg_req low for at least one
clock edge. An access takes at most 16 clk_reg cycles while the core runs.
The exact rules, including accesses that meet a reset, are in the Oban-EQRX
interface description, section Register port.

The MAC link is a valid and ready transfer in clk_core. mac_valid does not
depend on mac_ready within a cycle, and the decoder does not wait for the
MAC. mac_ready may stay low for up to 8,600 core cycles (64.5 us at
133 MHz, 57.3 us at 150 MHz) without loss, whatever the lengths of the
frames. The derivation of that limit and the framing of decoded bytes, aborted
frames and trace records are in the Oban-EQRX interface description, section
MAC link.

reg_irq is a level in clk_reg, high while any enabled STATUS bit is set.

Metal-only changes
------------------

The base layout carries 44 groups of spare cells on a 200 um grid, 1,012
cells in all (floorplan notes, section Spare cells). Their inputs are tied
low, their outputs are open, and the spare flip-flops are clocked, reset and
scanned like the registers around them. The base itself takes none of them.

A change is made on the signed-off database of the base, without a new base
layer. It is named on the make command line by ``CHANGE=NAME``, and its
files are kept in ``eco/NAME/``. Every target below stops unless that folder
holds a ``map.tcl``.

1. The RTL, model and bench changes are written as patches in
   ``eco/NAME/``. ``make eco-source`` copies ``rtl``, ``model``, ``tb``,
   ``tests`` and ``design.json`` afresh into ``build/eco/NAME/src``, applies
   every patch without fuzz, and writes ``build/eco/NAME/design.json``, which
   points into the copy. A run list ``eco/NAME/bench.json`` (a "plusargs"
   list of at most 12 runs) replaces the bench's runs when it is present.
   ``make eco-model-test`` runs the model tests on the copy, and
   ``make eco-synth`` synthesizes it as the reference for equivalence.
2. ``eco/NAME/map.tcl`` takes spares by query, nearest first to the logic
   that they join, changes only connections, and lists the nets that it
   touches in ``::eco_nets``. It must skip the spares in ``::eco_avoid`` and
   pass over a spare whose pins another net's Metal2 covers, because the
   spares' outputs were open when the base was routed.
3. ``make change`` builds the base through the ECO stage, applies the
   mapping (``flow/eco_apply.tcl``) and routes only the touched nets with
   every other net held as special wiring (``flow/eco_route.tcl``), then
   copies their wiring into the database. A change cannot add an antenna
   diode, and the router's jumpers go two layers up, so a long Metal4 wire
   on a spare's input gets none. When a route ends with antenna violations
   and nothing else, ``flow/eco_map_route.sh`` keeps those spares out and
   maps and routes the change again, for three rounds unless
   ``ECO_MAP_ROUNDS`` is set. The flow's report and GDS steps then write the
   flow variant NAME.
4. ``make check-eco-wiring`` holds every net outside the change's nets and
   their rerouted neighbours to the base's wiring, clock nets included, and
   fails on any cell that is added, removed, moved or resized
   (``scripts/checks/eco_wiring.py``). The change needs a sign-off
   configuration of its own, with the base's limits and a frozen table
   against the base's final database.

Setup and hold of a change can be mended only with spare buffers and delay
cells. The base is therefore closed with at least 0.05 ns of hold slack at
fast.

Derivative in a 2:1 outline
---------------------------

The derivative (configuration eqrx_2to1_150) is the same block, the same
netlist and the same ports in a 2:1 outline of 2,302.625 x 1,154.115 um,
for a slot with the AFE to the west and the MAC's buffer memory to the
east. It has the 150 MHz grade only. ``make handoff`` writes its views
into ``build/handoff_2to1``, with the same file names as the base's, and its
standalone constraints are ``sdc/eqrx_2to1_func_150_CORNER.sdc`` and
``sdc/eqrx_2to1_shift_CORNER.sdc``.

Its pins follow the base's rule. The AFE pins are on the west edge (y =
720 to 1,012 um) and every other signal pin on the east edge (y = 133 to 842 um),
all on Metal3, and none on the north or south edge. The supply pins are 11
TopMetal2 straps of VDD and 12 of VSS, 10 um wide at a pitch of 100 um per
pair, from the west to the east edge, with the base's TM2.bR spacing. The
abstract obstructs Metal1 to Metal5 and TopMetal1 over x = 0 to 2,302.625 um, y = 3.78 to 1,149.12 um. Sign-off
reads a static drop of 0.10% at 150 MHz.

The figures of its timing models, as ``scripts/flow/model_figures.py`` reads
them from ``build/handoff_2to1`` (clock latencies, port arcs at the pin's own
capacitance plus 20 fF, and pin capacitances), are given below.

========  ================  ================
Clock     Slow (ns)         Fast (ns)
========  ================  ================
clk_core  1.328 to 1.947    0.615 to 0.858
clk_afe   0.937 to 1.086    0.401 to 0.455
clk_reg   0.546 to 0.676    0.236 to 0.287
========  ================  ================

==========  ========  ===============  =========  =========
Port        Clock     Arc              Slow (ns)  Fast (ns)
==========  ========  ===============  =========  =========
afe_valid   clk_afe   setup            -0.158     -0.091
afe_valid   clk_afe   hold             0.284      0.136
mac_ready   clk_core  setup            0.639      0.153
mac_ready   clk_core  hold             1.323      0.587
mac_valid   clk_core  clock to output  2.716      1.143
reg_req     clk_reg   setup            0.641      0.217
reg_req     clk_reg   hold             -0.099     -0.031
reg_ack     clk_reg   clock to output  1.310      0.543
==========  ========  ===============  =========  =========

==========  =========  =========
Pin         Slow (fF)  Fast (fF)
==========  =========  =========
afe_valid   17.4       19.5
mac_ready   16.9       14.1
reg_req     7.5        6.7
clk_core    17.5       19.6
clk_afe     17.7       19.8
clk_reg     17.2       19.4
test_mode   19.0       20.8
==========  =========  =========

Against timing of the layout itself with the same constraints, parasitics
and a 20 fF load (``scripts/flow/views.tcl`` with ``PORT_PATHS``), the
models' clock-to-output is 0.039 ns short at slow for mac_valid (2.716
against 2.755 ns) and 0.017 ns at fast (1.143 against 1.160 ns), and for
reg_ack 0.031 and 0.013 ns long (1.310 against 1.279 ns, 0.543 against
0.530 ns). A chip top should keep 0.05 ns of margin on mac_valid. The port
budgets are the base's and count from the mean clock arrival at the
derivative's own registers (clk_core 1.988 ns at slow on sign-off's
extraction), which its standalone constraints hold as numbers.

``make check-handoff-sdc`` passed its four files on the release 1.5 build's
layout (largest difference 0.000002 ns, worst setup 0.0141 ns at slow and
hold 0.0607 ns at fast, on the ECO stage's extraction).

Sign-off status
---------------

The derivative's views above are those of its release 1.5 build, the
layout of the mended RTL, whose recorded run gave SIGNOFF PASS
eqrx_2to1_150 (29 checks passed) and its release run SIGNOFF PASS (30
passed, records 17 of 17; runs, "Release 1.5"). On its extracted
parasitics sign-off finds +0.014 ns of setup slack at slow at 150 MHz and
+0.061 ns of hold slack at fast. Of the own checks only the core fill
missed (62.6% against 62%), and it stands in ``signoff/pending``.

The strip's views are those of its release 1.5 build, the layout of the
mended RTL. Its second recorded run, with the kit's extra DRC rules, gave
SIGNOFF PASS eqrx (30 passed) and no verdict for eqrx_150, whose run was
stopped by a lack of memory (runs, "Release 1.5", Strip recorded run with
the extra rules), and its release runs, which leave those rules out, gave
SIGNOFF PASS eqrx (31 passed) and eqrx_150 (30 passed). On its extracted
parasitics sign-off finds +0.938 ns of setup slack at slow at 133 MHz and
+0.104 ns at 150 MHz, and +0.062 ns of hold slack at fast. Of the own checks
only the core fill missed (62.5% against 62%), and it stands in
``signoff/pending``. Neither layout is signed off.

Both sets of views are of release 1.5 (commit cb95bbc). Main's flow has
given no finished layout that passes the own checks (runs, "Core fill"),
and no views were written from it.

What was not checked
--------------------

The following was not checked for the hand-off views.

* The Liberty models were not compared with flat timing of the block's
  netlist and parasitics at a chip top. Against timing of the layout alone,
  with the same constraints and parasitics and a 20 fF load
  (``scripts/flow/views.tcl`` with ``PORT_PATHS``, on the strip's release
  1.5 layout), the models' clock-to-output as a chip's timing reads them
  is 0.049 ns short at slow for mac_valid (2.808 against 2.857 ns) and
  0.021 ns at fast (1.160 against 1.181 ns), where the model lumps the
  output net's 36.4 fF and leaves out its resistance. For reg_ack it is
  0.018 and 0.008 ns long (1.578 against 1.560 ns, 0.641 against
  0.633 ns). A chip top should keep 0.06 ns of margin on mac_valid.
  The derivative's comparison is in its section.
* The models' clock latencies are lower than the register arrivals that
  sign-off times with the constraints' 5% derate (clk_core 1.874 to
  2.123 ns at slow on sign-off's extraction of the strip's release 1.5
  layout), and they are not the block's insertion delay.
* The models hold scalar setup and hold values for an ideal edge at each pin.
  The effect of a slow transition from the chip's driver on the block's first
  gates is not in them.
* No model was written for shift mode, so the models carry no timing of the
  scan ports or scan_en. Shift timing at the chip needs the netlist, the
  parasitics and the shift constraints of the corner.
* The standalone constraints were read back in OpenSTA only. A tool that
  times a delay against a reference pin otherwise than OpenSTA would time
  the project's constraints differently from sign-off, but not these files.
  They hold for their layout and corner only, and are written again after
  any change of the layout.
* No bump or pad map was given, so sign-off's static IR drop assumes ideal
  supplies at the TopMetal2 pins.
* A chip router's access to the signal pins, which lie inside the Metal3
  obstruction at the short edges, was not tried. The abstract's pins and
  straps were compared with the DEF of the release 1.1 layout (103 pins,
  every signal pin on Metal3), but its obstructions were not compared with
  the GDS. Release 1.2 is built with the same outline and pin placement,
  and sign-off's frozen check holds the change's pins and outline to the
  base's, but its abstract was not compared with its DEF.
