sky130hd reference: gate-level bench and synthesis estimates
============================================================

The sky130hd reference is the RTL of the IHP block with its own SRAM and
clock-gate wrappers (``rtl/sky130``), synthesized by the ORFS flow at 90 MHz
with the synthesis settings of the IHP build. Its clocks are clk_core at
11.111 ns, clk_afe at 22.222 ns and clk_reg at 20 ns. The top-level
testbench was run on the synthesized netlist through the sign-off tool's
gate simulation, and the netlist was timed without a layout.

The figures below are of the RTL of 168bf30, which has the AFE_CFG.IQ_SWAP
register in the base, the carrier loop's KI shift in the error stage and
the equalizer's carry-lookahead group sums. No RTL, wrapper or constraint
has changed since. They were made with the reference flow of bd76f50, which
maps multipliers as radix-4 Booth rows, and the setup estimate of 21a455a.
Every figure below is an estimate, because the sky130 SRAM ships a typical
view only and nothing was placed. Earlier runs of the same steps, with the
generic multiplier array, gave 70,372 logic cells on the RTL of 65d4573, and
69,429 logic cells and 2.839 ns of clk_core slack at ss_100C_1v60 on that
of 71e2c38.

Commands
--------

From the project's root, at 4 threads each::

    make -f flow/sky130/Makefile reference
    make -f flow/sky130/Makefile synth-timing
    signoff run signoff/eqrx_sky130.toml --only size -j 4 -v --out build/sky130/signoff-size

The ``reference`` target writes ``designs/eqrx_sky130.json`` from design.json,
synthesizes again when the file list or the content of any source has changed,
and runs ``signoff run signoff/eqrx_sky130.toml --only design,gatesim -j 4``.

Gate-level bench
----------------

On the netlist with Booth rows (bd76f50)::

    PASS  design       14 of 14 items passed, 1 s
    OPEN  gatesim      12 of 13 items passed, 96 s
    SIGNOFF PARTIAL eqrx_sky130 (not signed off): 1 passed; open: gatesim; ...

All twelve runs of the testbench pass on the synthesized netlist from three
random starts and from all ones, at the reference periods (the bench reports
``clk_afe period 22223 ps``). The reference is never placed, so the sign-off
tool has no final netlist to simulate. That item fails, and it stands in the
pending list for that reason. The wrappers and constraints of the reference
needed no change for the bench to pass.

Synthesis
---------

The reference takes the IHP build's synthesis settings (``flow/config.mk``)
as follows.

===========================  ==========================================  ================================
Setting                      IHP build                                   Reference
===========================  ==========================================  ================================
SYNTH_HDL_FRONTEND           slang                                       same
ADDER_MAP_FILE               none in the platform                        set empty
SYNTH_HIERARCHICAL           1                                           same
SYNTH_MINIMUM_KEEP_SIZE      0                                           same
ABC_AREA                     1                                           same
SYNTH_OPERATIONS_ARGS        ``-booth -extra-map``                       same, since bd76f50
                             ``$(FLOW_HOME)/platforms/common/``
                             ``lcu_kogge_stone.v``
ABC_CLOCK_PERIOD_IN_PS       6666 (the 150 MHz grade)                    11111 (its own clk_core)
REMOVE_ABC_BUFFERS           1                                           not set
===========================  ==========================================  ================================

The extra map is a techmap of Yosys's ``$lcu`` cell into generic AND and OR
logic. It names no cell of either kit, so it serves sky130hd as it does IHP.
ORFS applies the same map when SYNTH_OPERATIONS_ARGS is empty, so the
earlier reference already had Kogge-Stone carries, and ``-booth`` is the only
change. REMOVE_ABC_BUFFERS acts in the floorplan stage, which the reference
never runs, so it cannot apply. The sign-off tool's logic count leaves
buffers aside in any case.

The first synthesis (RTL of d0b0251) kept the sky130hd platform's adder map,
which builds every adder from ``fa_1`` and ``ha_1`` cells (about 0.9 ns a
carry at the slow corner). It missed 90 MHz by 9.1 ns at ss_100C_1v60 on the
carrier loop's phase sum::

    u_carrier_loop/phi[23]$_DFF_PN0_/D (sky130_fd_sc_hd__dfrtp_1)   10.585   19.707   -9.122 (VIOLATED)

The IHP platform has no adder map and leaves adders to ABC, so the reference
sets ``ADDER_MAP_FILE`` empty and both builds map adders the same way.

The table compares the three syntheses. The array column is the reference
flow of e795556 (multiplier array), which the same steps at 21a455a
reproduce with ``SYNTH_OPERATIONS_ARGS=`` on the command line (the same
2,428,457 um2). Counts are the sign-off tool's own (``--only size``) and
areas are from the flow's ``synth_stat.txt``. The standard-cell area is the
total less ten SRAMs of 190,712.55 um2.

===========================================  ==============  ==============  ==============
Figure (estimate)                            Platform adder  Multiplier      Booth rows,
                                             map, d0b0251    array, 168bf30  168bf30
                                                             (e795556)       (bd76f50)
===========================================  ==============  ==============  ==============
standard cells                               50,024          73,306          70,399
logic cells, buffers and ties aside          48,088          71,121          68,445
registers                                    8,185           8,216           8,216
clock gates (``sdlclkp_1``)                  232             232             232
SRAM macros                                  10              10              10
standard-cell area (um2)                     488,258         521,331         507,860
total cell area with SRAMs (um2)             2,395,383       2,428,457       2,414,985
===========================================  ==============  ==============  ==============

The Booth rows take 2,676 logic cells (3.8%) and 13,472 um2 (2.6% of the
standard-cell area) out of the reference. The IHP build gained 1.3% of area
from the same setting.

Setup estimate
--------------

``flow/sky130/synth_timing.tcl`` times the synthesized netlist in OpenSTA with
the reference SDC, one corner a session. Clocks are ideal, wires are not
included and nothing has been buffered or repaired. The SRAM's typical view is
read at every corner, with the SDC's 10% derate standing in for its slow and
fast delays. The products row is the worst of the 512 product registers of
the equalizer taps, where the multiplier mapping shows.

=============================  ==============  =============  =============
Worst setup slack (ns,         ss_100C_1v60    tt_025C_1v80   ff_n40C_1v95
estimate)
=============================  ==============  =============  =============
clk_core                       3.156           4.738          4.818
clk_afe                        15.548          15.791         15.866
clk_reg                        9.836           10.316         10.470
products, Booth rows           3.656           7.262          8.598
products, multiplier array     3.971           7.480          8.721
=============================  ==============  =============  =============

The clk_core, clk_afe and clk_reg figures are the same with either mapping,
to the picosecond, because the worst clk_core path is the preamble
correlator's (``u_preamble_detect/corr_i[13]``), which has no multiplier.
The Booth rows make the tap products 0.315 ns slower at ss_100C_1v60
(``u_equalizer/g_tap[4].u_tap/product_b[19]``), and those paths still have
0.5 ns more slack than the preamble path.

The recovery checks and the reset ports' delay bounds fail by tens of
nanoseconds at every corner (-106 ns slow) because each unit's reset is still
a single unbuffered net, up to 2,276 loads on the equalizer's. These figures
carry no information until a flow buffers the nets.

The receive mends
-----------------

The RTL with the receive mends (runs, "Receive mends after release 1.4") was
synthesized by the same ``make -f flow/sky130/Makefile reference`` at ae69ad1,
4 threads. All twelve runs of the testbench passed on its synthesized netlist
(``signoff run signoff/eqrx_sky130.toml --only design,gatesim``: 12 of 13
items, the final netlist's item open as before). The setup estimate is
``make -f flow/sky130/Makefile synth-timing``.

=========================================  ==================  ==================
Figure (estimate)                          168bf30 (Booth)     ae69ad1 (Booth)
=========================================  ==================  ==================
standard cells                             70,399              72,249
logic cells, buffers and ties aside        68,445              70,192
registers                                  8,216               8,594
total cell area with SRAMs (um2)           2,414,985           2,431,428
clk_core setup slack, ss_100C_1v60 (ns)    3.156               3.296
clk_core setup slack, tt_025C_1v80 (ns)    4.738               4.738
=========================================  ==================  ==================

The worst clk_core path at ss_100C_1v60 is now the preamble detector's
``square_v[18]``. The reset nets are unbuffered as before, so the recovery
rows still fail by tens of nanoseconds.

Not run
-------

Power was not estimated, because signoff's power check needs the final netlist
with extracted parasitics. Hold, the clock tree, wire delays, placement, the
gate simulation of a final netlist and every other sign-off check were not
run. The d0b0251 column's standard-cell area is derived from its total in the
same way and was not read from a report.

The 326 read-data registers of the SRAM wrappers have no reset, although every
flop of the RTL is meant to have an asynchronous reset. The wrappers share
their ports with the IHP wrappers, which have no reset port.
