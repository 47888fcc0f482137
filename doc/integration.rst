Integration
===========

Oban-EQRX (top module ``eqrx``) is delivered as a hard block for IHP SG13G2.
It is implemented flat as a 4:1 strip with six SRAM macros inside, one supply
pair, three mutually asynchronous clocks and full scan. Signal pins are on the
two short edges only, and the supply pins are TopMetal2 straps that run the
whole length of the block. The function, the clocking and the resets are
specified in the Oban-EQRX specification, and the ports and registers in the
Oban-EQRX interface description.

Deliverables
------------

No layout view is kept in the repository. ``make handoff`` builds them from
it into ``build/handoff``, from the layout that the ECO stage repairs (the
flow variant eco), and the SDC files are kept as source.

=================  ==========================================  ====================
View               Contents                                    File
=================  ==========================================  ====================
GDS                full layout, SRAM macro layouts merged      ``eqrx.gds``
Netlist            final Verilog netlist, scan chains          ``eqrx.v``
                   stitched and timing repaired
SPEF               parasitics extracted from the final         ``eqrx.spef``
                   layout with the kit's extraction rules
LEF abstract       outline, signal pins, TopMetal2 supply      ``eqrx.lef``
                   pins and routing blockages
Liberty            timing model of the block, one per corner   ``eqrx_slow.lib``,
                   (slow_1p08V_125C and fast_1p32V_m40C)       ``eqrx_fast.lib``
SDC, func          ``constraints/func/eqrx.sdc``               ``sdc/func``
SDC, shift         ``constraints/shift/eqrx.sdc``              ``sdc/shift``
=================  ==========================================  ====================

The SDC files are read from the repository root. Their port budgets are set
against the mean clock arrival through a helper procedure that they source,
so a chip flow that reads them as they stand needs the same procedure. The
flow repairs timing against a third file of its own, which leaves scan_en
free, and that file is not a deliverable.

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

Static IR drop
~~~~~~~~~~~~~~

The static drop inside the block, from the straps to every cell, must stay
within 3% of the supply on each rail at the power of the sustained workload.
This is the block's own share of the chip's budget. Drops add across levels, so the
chip's grid must deliver the straps within the chip budget less 3%.

Clocks
------

========  ======  =========  ==========  ===================================
Clock     Edge    Period     Frequency   Domain
========  ======  =========  ==========  ===================================
clk_core  east    7.5 ns     133.3 MHz   receive path, SRAMs, MAC link,
                                         register file
clk_afe   west    15 ns      66.7 MHz    AFE input registers, FIFO write side
clk_reg   east    20 ns      50 MHz      register-port handshake, reg_irq
========  ======  =========  ==========  ===================================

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

==========================================  ========  ==========  ==========  ========
Ports                                       Clock     Input (ns)  Output      Block
                                                                  (ns)        (ns)
==========================================  ========  ==========  ==========  ========
afe_valid, afe_i, afe_q                     clk_afe   0.0 to 6.0              9.0
mac_ready                                   clk_core  0.0 to 3.0              4.5
mac_data, mac_valid, mac_last, mac_error    clk_core              0.0 to 3.4  4.1
reg_req, reg_we, reg_addr, reg_wdata        clk_reg   0.0 to 9.0              11.0
reg_ack, reg_rdata, reg_irq                 clk_reg               0.0 to 9.0  11.0
==========================================  ========  ==========  ==========  ========

Every input is timed as driven by ``sg13g2_buf_4`` and every output with a
20 fF load. The paths from the reset pins are bounded to one core period, and
test_mode and scan_en are held at 0 in functional mode.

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
pins, and every clock runs at 40 ns.

=============================  ========  ======  =====
Chain ports                    Clock     Edge    Count
=============================  ========  ======  =====
scan_core_in, scan_core_out    clk_core  east    8
scan_afe_in, scan_afe_out      clk_afe   west    1
scan_reg_in, scan_reg_out      clk_reg   east    1
=============================  ========  ======  =====

Every flip-flop is on a chain, and each chain keeps to one clock domain. The
chains are stitched by the implementation flow, and the RTL drives the scan
outputs low until then. scan_en is also the test enable of every clock gate,
so it is timed in shift mode into all three domains. The tester budget is
10 ns on every port in shift mode, scan_en included. The SRAMs are not on a
chain and have no test access at the block pins.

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

A_DLY is tied to 1 on every macro, as the kit's macro description recommends.
The bit-mask inputs are tied high, so every write covers the whole word, and
all BIST inputs (A_BIST_EN and the A_BIST port) are tied to 0. The macros'
BIST therefore cannot be reached from the chip.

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
MAC. mac_ready may stay low for up to 7,783 core cycles (58.4 us) without
loss. The derivation of that limit and the framing of decoded bytes, aborted
frames and trace records are in the Oban-EQRX interface description, section
MAC link.

reg_irq is a level in clk_reg, high while any enabled STATUS bit is set.

Sign-off status
---------------

The block is not signed off. The layout of the frozen RTL misses setup by
0.43 ns at the slow corner on the Viterbi unit's path-metric read, two
gated clock roots exceed the fanout limit and one clock pin exceeds the
clock slew limit at the typical corner. Its figures and the rest of the
open items are in the project's run records and its sign-off pending list.
