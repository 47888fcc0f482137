Release 1.4: the derivative in a 2:1 outline
============================================

Release 1.4 lays out the block a second time, in a 2:1 slot, from the
base's synthesized netlist, closes it at 150 MHz and signs it off as
eqrx_2to1_150. The strip of release 1.3 stays the base, and its layout is
unchanged. The hand-off constraints of both layouts now stand alone.

Layout settings
~~~~~~~~~~~~~~~

Each layout has one settings file, ``flow/layouts/strip.mk`` and
``flow/layouts/2to1.mk``, which ``flow/config.mk`` includes by the make
variable ``LAYOUT``. It holds the outline (``DIE_AREA``, ``CORE_AREA``),
the SRAM rows listed from the east core edge, the region plan, the number
of placement repair passes, the clock wire table and the grades signed off
on the layout. ``flow/macros.tcl`` places the rows that the settings list,
and ``flow/regions.tcl`` keeps the strip's plan as it was and adds the band
plan of the 2:1 outline. The other scripts find macros, ports, regions and
loads by query, as before. The derivative is built in ``build/flow_2to1``:
``make base-netlist`` synthesizes the base and copies its synthesis results
into the derivative's build with their dates, so ORFS starts the derivative
from the floorplan, on the same file. The netlist ``1_2_yosys.v`` of both
builds has the SHA-1 f08f76dd37d6, that of release 1.3.

The check of the floorplan targets (``scripts/flow/check_floorplan.py``)
reads the layout's settings and the limits of its configuration: the die
aspect of a configuration that sets the goal die_aspect, and each SRAM on
the edge of its row. Run on the derivative's global placement with the
strip's settings, it failed as it should::

    FAIL  die 2274.8 x 1142.8 um, aspect 1.99:1 (target 4:1)
    FAIL  flow sets the die explicitly (DIE_AREA 0 0 3258.785 817.695)
    FAIL  u_capture/u_bank1/u_macro: MX on the south edge (row north), pins facing north
    3 failures

With its own settings every item passed (die 2,274.8 x 1,142.8 um, aspect
1.991:1 against the goal of 1.95 to 2.05, die area 2,599,567 um2).

The base unchanged
~~~~~~~~~~~~~~~~~~

Release 1.3 is taped out, and its spares serve later metal-only changes on
its routed database, so the strip built from main must be that layout. A
fresh clone of 99f94bc, whose flow scripts and strip settings are those of
this release, was built from an empty build folder with ``make eco
ECO_THREADS=8`` (base stages 49 min, ECO stage 43 min). Every stage
database but one, the netlist, the DEF and the ECO stage's final database
have the SHA-1 of the release build of release 1.3. The global route's
database (5_1_grt) differs, as it did between the two builds of release
1.3, and the detailed route read from it has the release's checksum:

===========================  ============  ============
File                         Release 1.3   Main
===========================  ============  ============
base/1_2_yosys.v             f08f76dd37d6  f08f76dd37d6
base/2_2_floorplan_macro     e867b4b4400b  e867b4b4400b
base/2_4_floorplan_pdn       95cf05d3c3f6  95cf05d3c3f6
base/3_4_place_resized       045991e5831c  045991e5831c
base/3_5_place_dp            f1f05e517399  f1f05e517399
base/4_1_cts                 6b01d38d947d  6b01d38d947d
base/5_2_route               b6711058d822  b6711058d822
base/6_final                 0a4cf60052e6  0a4cf60052e6
eco/6_final.odb              363ab2f38cec  363ab2f38cec
eco/6_final.v                502fc1aee43f  502fc1aee43f
eco/6_final.def              984cb0df959e  984cb0df959e
===========================  ============  ============

The GDS files differ only in their time stamps: KLayout's layout comparison
(``LayoutDiff``) found them identical, 260 cells on 36 layers. The two
extractions differ only in their ``*DATE`` line. The ECO stage ended as on
the release build, met on its fourth extraction::

    eco round 4 met 1: setup slow 1, hold slow 1, setup fast 1, hold fast 1, slew violations 0, capacitance violations 0, fanout violations 0, drivers over 1.00 ns 0

The ECO stage was run once more on that build at 51796a2, which changes
its antenna passes (Route and ECO stage), and gave the same final
database, netlist and DEF (SHA-1 363ab2f38cec, 502fc1aee43f, 984cb0df959e).
An earlier build of 4c41096, the first commit with the layout settings,
had given the same checksums up to the base's final database. The base's
release 1.3 record therefore stands, and it was not signed off again.

Trial at 150 MHz
~~~~~~~~~~~~~~~~

The trials ran the derivative's flow through the placement stage
(``make place LAYOUT=2to1``, 8 threads) from the base's synthesized netlist,
with scan flops, clock gates, spares, OCV and uncertainty in. Each was timed
at slow on the placement estimate with ideal clocks and the functional
constraints of the 150 MHz grade (``scripts/flow/slack_paths.tcl``,
``slack_classes.py``, ``survivor_read.tcl`` and ``region_areas.py`` on
``3_5_place_dp.odb``). The base's figures are the same scripts on release
1.3's placement database.

=====  =============================================  ===========  =======  =================
Trial  Plan                                           Worst (ns)   Failing  Largest region
=====  =============================================  ===========  =======  =================
base   release 1.3's strip                            -0.036       7        (as released)
1      west end also in the corners, carrier region   -1.099       7        55.5% (carrier)
       over the band's height
2      west end in the band, carrier region under     -0.407       27       55.4% (carrier)
       a square decoder region
3      as 2, with a third repair pass                 -0.004       1        55.4% (carrier)
4      as 3, corners without rows, west region        0.000        0        56.6% (carrier)
       exclusive
=====  =============================================  ===========  =======  =================

Trial 1 missed by 1.099 ns inside the carrier loop (``z_tag[15]`` to
``freq[2]``, 52 levels). The carrier region was 221 um wide and 876 um
high, so the loop ran over the band's height, and the path passed a chain
of 45 single buffers that setup repair had strung within 35 um. The front
sequencer missed by 0.838 ns (``ref_ci[1]`` to ``dot[15]``), with its cells
drawn into the north corner beside capture bank 0, where the same path
held +0.677 ns on the strip. The second plan keeps every region in the band
and stacks a square decoder region over the carrier region, both beside the
equalizer region. The carrier region became 540 x 359 um and the decoder
region's centre moved to 228 um from the middle of the survivor banks, against
381 um.

Trial 2 missed by 0.407 ns on the equalizer's normalization
(``u_norm/scale[1]`` to ``scaled_i[6]``) and by 0.124 ns on the error
broadcast. The placement stage's second repair pass had ended at
0.000 ns::

    final |     232 |     216 |      106 |      0 |    41 |    -0.1% |    0.000 |        0.0 |        0.0 |      0 | u_survivor/u_dout2/q\[24\]$_DFF_PN0_/D
    [INFO FLW-0922] placement repair pass 2: 0 chained buffers bypassed

Legalizing that pass then spread its chains of 13 to 24 single buffers,
which it had stacked at one point, and the bypass after the pass had found
no failing path to take them from. The derivative's settings ask for a
third pass (``PLACE_REPAIR_PASSES = 3``), which first bypasses the chains
that legalizing left on paths within the 0.1 ns setup margin and then
repairs again::

    [INFO FLW-0927] placement repair pass 3: 104 chained buffers bypassed after legalizing
    final |       1 |      45 |        3 |      0 |    10 |    +0.0% |   -0.004 |       -0.0 |       -0.0 |      1 | u_equalizer/u_norm/scaled_i\[21\]$_DFF_PN0_/D

Trial 3 met the gate, but the clock tree stage of its first route showed
the receive back end, which belongs to no region, split between the free
corners, the west end's region and the east band: a clock gate enable in
``u_rx_back`` crossed the die twice and missed by 0.805 ns with the tree
built. That route was stopped. In trial 4 the rows outside the band are
removed, so the corners stay empty, and no other cell may enter the west
end's region. A placement blockage was tried first for the corners, but
global placement counted its area in every region and stopped with
GPL-0301 (102.9% in the port region). The receive back end then lies
between the decoder and port regions, as on the strip (median x = 2,051 um).

Endpoints within 0.2 ns of failing by path class, after the placement stage:

===================================  ======================  ======================
Class                                Base (release 1.3)      Trial 4
===================================  ======================  ======================
equalizer update                     109, 4 failing, -0.036  107, 0 failing, 0.000
equalizer filter                     67, 3 failing, -0.024   29, 0 failing, +0.002
survivor read and traceback select   11, +0.026              138, 0.000
carrier loop                         52, +0.010              44, +0.003
preamble sums                        17, +0.029              31, +0.013
capture ring control                 above +0.2              15, +0.006
SRAM inputs                          2, +0.104               2, +0.036
ACS                                  3, +0.107               2, +0.165
receive sequencers                   above +0.2              above +0.2
===================================  ======================  ======================

The survivor read, per bank (``scripts/flow/survivor_read.tcl``), worst
slack in ns:

=========================  ==================  =======  =======  =======
Path                       Base (release 1.3)  Trial 1  Trial 2  Trial 4
=========================  ==================  =======  =======  =======
bank 0 to its DOUT         +0.345              +0.037   0.000    0.000
bank 1 to its DOUT         +0.044              +0.401   +0.160   +0.126
bank 2 to its DOUT         +0.334              +0.004   0.000    +0.002
bank 3 to its DOUT         +0.090              +0.401   +0.148   +0.096
DOUT 0 to the traceback    +2.914              +2.687   +3.469   +3.854
DOUT 1 to the traceback    +2.254              +2.628   +3.454   +3.781
DOUT 2 to the traceback    +3.325              +3.657   +2.965   +2.601
DOUT 3 to the traceback    +2.415              +3.641   +2.902   +2.549
read_sel to the traceback  +0.026              +0.006   +0.467   +0.459
=========================  ==================  =======  =======  =======

The DOUT registers of one bit lie 840 um from their centroid against 678 um
on the strip, but their path to the traceback keeps 2.5 ns, and the class
that binds on the strip, the read select's register to the traceback state,
gains 0.43 ns with the decoder region beside the survivor banks. The SRAM
read into each DOUT register closes at the repair's target, as on the
strip.

Region fills at the placement stage (``scripts/flow/region_areas.py``,
spares counted): west 53.6%, equalizer 54.8%, carrier 56.6%, decoder
54.7%, port 51.0%, against the 60% limit. The placement picture of trial 4
is ``runs/trial_2to1_placement.png``; those of trials 1 and 2 are
``runs/trial_2to1_first.png`` and ``runs/trial_2to1_second.png``.

.. image:: trial_2to1_placement.png
   :width: 640

Clock network
~~~~~~~~~~~~~

The clock network is release 1.1's design on the new outline, built by the
same scripts: the clk_core trunk from the pin on the east edge to the
middle of the band and west along it, in three segments of
``sg13g2_buf_16`` repeaters, with eight branches to the register centroids
of the five regions, the survivor rows north and south and the capture
banks, and clusters of at most eight loads below each branch point::

    [INFO FLW-0965] clk_core branch west: 120 loads, 1476 registers, centre (241, 486), 7 stages
    [INFO FLW-0965] clk_core branch equalizer: 209 loads, 2627 registers, centre (948, 578), 8 stages
    [INFO FLW-0965] clk_core branch decoder: 272 loads, 1571 registers, centre (1699, 701), 7 stages
    [INFO FLW-0965] clk_core branch carrier: 48 loads, 485 registers, centre (1701, 373), 6 stages
    [INFO FLW-0968] 1644 clock buffers placed
    [INFO FLW-0969] 5 trunk nets on the rule clock_trunk

The class corrections were fitted for this placement into the derivative's
own table, ``flow/layouts/2to1_clock_wire.tsv``, by
``scripts/flow/clock_wire_fit.py fit``. The first route of trial 4's
placement (``make final LAYOUT=2to1`` with the strip's table) gave the
clock tree stage's database, the routed database and sign-off's slow
extraction (``signoff run --only parasitics -D variant=base``). The
residuals of ``clock_wire_fit.py check`` on that layout, by branch, as the
extraction less the estimate in ns:

==========  =========  ====================  ======================  ======================
Branch      Registers  Plain estimate        Strip's table           Derivative's table
==========  =========  ====================  ======================  ======================
west        1,398      +0.006 (-0.018 to     +0.052 (+0.029 to       +0.034 (+0.007 to
                       +0.025)               +0.071)                 +0.055)
equalizer   2,605      +0.030                +0.051                  +0.046
carrier     490        +0.020                +0.030                  +0.009
north       408        +0.051                +0.047                  +0.040
decoder     1,572      +0.049                +0.037                  +0.038
south       214        +0.067                +0.062                  +0.053
port        671        +0.021                +0.013                  +0.016
==========  =========  ====================  ======================  ======================

The branch means range over 0.062 ns on the plain estimate, 0.050 ns with
the strip's table and 0.044 ns with the derivative's. On that route clk_core
reached the registers at 1.861 to 2.092 ns at slow
on the extraction (spread 0.231 ns). The rebuilt tree was balanced on the
derivative's table::

    [INFO FLW-0987] 2339 clock nets estimated by 28 classes of .../flow/layouts/2to1_clock_wire.tsv
    [INFO FLW-0971] balanced 2 clk_core: 7358 registers, arrival 1.827 to 1.990 ns, spread 0.164 ns, SRAMs 1.422 to 1.488 ns

Route and ECO stage
~~~~~~~~~~~~~~~~~~~

The first route (trial 4's placement, tree balanced on the strip's table)
routed with no overflow at global route and no violation after detailed
route, at -0.422 ns at global route and +0.11 ns in the flow's final
report. It served the fit of the clock wire table and was not carried on.

The release build (``make signoff LAYOUT=2to1 SIGNOFF_ARGS=--record`` in a
fresh clone) reused the synthesis and placement databases of that build,
whose inputs are the same files (the settings that the stages up to
placement read are unchanged), and built the clock tree again on the
derivative's own table. Its global route had no overflow and its detailed
route no violation.

The first run of the ECO stage on that layout was stopped in round 2. Its
antenna passes released the neighbours of every net still in violation
each time, and each release broke the rule on more nets::

    eco round 1 antenna pass 0: nets with antenna violations 39, nets routed 43
    eco round 1 antenna pass 1: nets with antenna violations 1, nets routed 674
    eco round 1 antenna pass 2: nets with antenna violations 9, nets routed 3947
    eco round 1 antenna pass 3: nets with antenna violations 13, nets routed 7274
    eco round 1 antenna pass 4: nets with antenna violations 34, nets routed 16256

Round 1 ended with 34 net violations, and the 16,220 rerouted neighbours
took round 2's first extraction to +0.024 ns of hold at fast. The stage now
releases neighbours once, in the second pass and up to the neighbour limit
of 1,000, and later passes add diodes with a ratio margin of 40 to 80% and
route the violating nets alone (51796a2). The strip's stage never reached a
third pass, so its result is unchanged (The base unchanged).

The second run took 42 min in three rounds and ended met on its fourth
extraction, with no trunk moved by the router in any round::

    eco round 1 extracted slow setup wns -0.118 tns -0.149 hold wns 0.258 tns 0.000
    eco round 1 extracted fast setup wns 2.332 tns 0.000 hold wns 0.050 tns 0.000
    eco round 1 antenna pass 0: nets with antenna violations 39, nets routed 43
    eco round 1 antenna pass 1: nets with antenna violations 1, nets routed 674
    eco round 1 antenna pass 2: nets with antenna violations 9, nets routed 9
    eco round 1 antenna pass 3: nets with antenna violations 1, nets routed 1
    eco round 2 extracted slow setup wns 0.054 tns 0.000 hold wns 0.257 tns 0.000
    eco round 2 extracted fast setup wns 2.334 tns 0.000 hold wns 0.042 tns 0.000
    eco round 2 antenna pass 0: nets with antenna violations 3, nets routed 3
    eco round 3 extracted slow setup wns 0.082 tns 0.000 hold wns 0.257 tns 0.000
    eco round 3 extracted fast setup wns 2.334 tns 0.000 hold wns 0.050 tns 0.000
    eco round 4 extracted slow setup wns 0.053 tns 0.000 hold wns 0.257 tns 0.000
    eco round 4 extracted fast setup wns 2.334 tns 0.000 hold wns 0.062 tns 0.000
    eco round 4 met 1: setup slow 1, hold slow 1, setup fast 1, hold fast 1, slew violations 0, capacitance violations 0, fanout violations 0, drivers over 1.00 ns 0

Hold at fast went from +0.050 ns on the first extraction to +0.062 ns on
the last, and setup at slow from -0.118 to +0.053 ns.

Corrections from the review of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standalone hand-off constraints. ``make handoff`` writes the views of both
layouts, and each layout's constraints as one file for each grade's
functional mode, the shift mode and each corner, with the port delays as
numbers from that layout's clock latencies (``scripts/flow/handoff_sdc.tcl``).
``make check-handoff-sdc`` reads them back in sta from the hand-off folder
alone and holds them within 0.0001 ns of the project's constraints on the
layout (integration notes, Hand-off constraints). Its self test sees it
fail on a delay moved by 10 ps, a delay left out, an unknown command and a
missing file. The check also found that the ECO stage's netlist drops the
219 antenna diodes whose pins the extraction names, so sta on it read hold
at fast 0.050 ns instead of sign-off's 0.062 ns on release 1.3. The hand-off
netlist is now written from the final database with its diodes.

``make -n signoff``. The verdicts of the sign-off runs now wait in a status
file (``build/signoff/LAYOUT.status``), and the line that calls make for the
own checks holds nothing else, so a dry run prints the commands and starts
none.

``runs/signoff.csv``. The rows of eqrx_iq_swap are removed. Release 1.2's
commit keeps them.

DRC run time. The recorded run of release 1.3 ran the kit's extra rules and
the release runs left them out, as a release run of over 10,000 cells does
(runs, "Release 1.3", DRC run time).

sky130hd reference. It is synthesized with the IHP build's synthesis
settings, Booth rows included: 68,445 logic cells against 71,121, and
3.156 ns of clk_core slack at ss_100C_1v60 as before (runs, "sky130hd
reference").

PORT_PATHS. The slow and fast timing models were compared again with timing
of the layout itself (``scripts/flow/views.tcl`` with ``PORT_PATHS=mac_valid
reg_ack``, same constraints and parasitics, 20 fF load), in ns:

==========  ======  =====================  =====================  ======================
Output      Corner  Release 1.3, model     Release 1.3, layout    Derivative, model and
                                                                  layout
==========  ======  =====================  =====================  ======================
mac_valid   slow    2.728                  2.773                  2.675, 2.715
mac_valid   fast    1.131                  1.149                  1.117, 1.134
reg_ack     slow    1.472                  1.449                  1.323, 1.293
reg_ack     fast    0.605                  0.595                  0.543, 0.531
==========  ======  =====================  =====================  ======================

On the strip the model's clock-to-output for mac_valid is 0.045 ns short at
slow and 0.018 ns at fast, and for reg_ack 0.023 and 0.010 ns long. On the
derivative it is 0.040 and 0.017 ns short for mac_valid and 0.030 and
0.012 ns long for reg_ack.

Recorded run
~~~~~~~~~~~~

``make signoff LAYOUT=2to1 SIGNOFF_ARGS=--record ECO_THREADS=8
SIGNOFF_CORES=12`` ran in a fresh clone of 51796a2 on the release build.
It gave SIGNOFF PASS eqrx_2to1_150 (29 passed; frozen, rebuilt, levels,
faults and record not applicable), and of the own checks the four-state reset checks on the RTL and the
final netlist, scan shift (10 chains, 7,990 flops), TopMetal2 spacing
and the floorplan's regions, macros and pins passed. The clock slew and
the core fill missed (What failed or went unchecked). The
sign-off run took 55 min, most of it in the DRC item with the kit's extra
rules (3,101 s). ``runs/signoff.csv`` holds the
configuration's rows.

===================================  =============  ===============
Figure (sign-off's extraction)       eqrx_2to1_150  Strip, eqrx_150
===================================  =============  ===============
setup at slow (ns)                   +0.053         +0.123
hold at fast (ns)                    +0.063         +0.062
power on the workload, typical (mW)  59.60          60.58
clock_power_mw (mW)                  14.76          14.60
static IR drop                       0.14%          0.12%
clk_core spread, slow (ns)           0.222          0.201
clk_core latest register, slow (ns)  2.050          2.132
slowest clock pin, slow (ps)         179.3          127.6
clock tree cells (um2)               42,807         43,119
hold delay cells (on scan inputs)    174 (51)       149 (73)
largest region fill, final           59.0%          59.6%
core fill, final                     62.4%          60.9%
spares, final standard-cell area     1.75%          1.40%
===================================  =============  ===============

The clock figures are ``scripts/flow/clock_table.py`` on sign-off's
extraction and per-instance power. The region fills of the final layout,
spares counted (``scripts/flow/region_areas.py``): west 56.9%, equalizer
57.5%, carrier 59.0%, decoder 58.9%, port 55.4%.

The worst setup path at slow runs inside the equalizer's normalization,
from the scale register to the scaled sample::

        Startpoint: u_equalizer/u_norm/scale[1]$_DFF_PN0_
                    (rising edge-triggered flip-flop clocked by clk_core)
        Endpoint: u_equalizer/u_norm/scaled_q[20]$_DFF_PN0_
                  (rising edge-triggered flip-flop clocked by clk_core)
        Path Group: clk_core
        Path Type: max
        Fanout       Cap      Slew     Delay      Time   Description
                            0.0836    0.0013    1.9471 ^ u_equalizer/u_norm/scale[1]$_DFF_PN0_/CLK (sg13g2_s
             2   27.4301    0.1141    0.4532    2.4003 v u_equalizer/u_norm/scale[1]$_DFF_PN0_/Q (sg13g2_sdf
             2   21.2636    0.0388    0.1659    2.5662 v u_equalizer/u_norm/fanout4934/X (sg13g2_buf_8)
             4   16.0674    0.0299    0.1146    2.6808 v u_equalizer/u_norm/fanout4931/X (sg13g2_buf_16)
             2   11.2125    0.2049    0.1896    2.8704 ^ u_equalizer/u_norm/_3460_/Y (sg13g2_xnor2_1)
             2   20.6349    0.0851    0.2306    3.1010 ^ u_equalizer/u_norm/rebuffer8772/X (sg13g2_buf_2)
            ...
             2    9.2125    0.1686    0.1816    7.3408 v u_equalizer/u_norm/_4165_/Y (sg13g2_nand3_1)
             2   10.9853    0.0742    0.1059    7.4468 ^ u_equalizer/u_norm/_4167_/Y (sg13g2_nand2_2)
             1    5.7341    0.0557    0.0825    7.5293 v u_equalizer/u_norm/_4168_/Y (sg13g2_nand2_2)
             1    6.2022    0.0476    0.0562    7.5855 ^ u_equalizer/u_norm/_4170_/Y (sg13g2_nand2_2)
             1   47.4702    0.2422    0.2303    7.8157 v u_equalizer/u_norm/_4173_/Y (sg13g2_nand2_2)
                            0.2425    0.0072    7.8229 v u_equalizer/u_norm/scaled_q[20]$_DFF_PN0_/D (sg13g2
                                                7.8229   data arrival time
                                     -0.2250    8.1667   clock uncertainty
                                      0.1142    8.2809   clock reconvergence pessimism
                                     -0.4053    7.8756   library setup time
                                                7.8756   data required time
                                                0.0527   slack (MET)

The worst hold path at fast is a survivor bank's address::

        Startpoint: u_survivor/g_port[1].u_port/q[4]$_DFF_PN0_
                    (rising edge-triggered flip-flop clocked by clk_core)
        Endpoint: u_survivor/u_bank1/u_macro
                  (rising edge-triggered flip-flop clocked by clk_core)
        Path Group: clk_core
        Path Type: min
        Fanout       Cap      Slew     Delay      Time   Description
                            0.0402    0.0007    0.7655 ^ u_survivor/g_port[1].u_port/q[4]$_DFF_PN0_/CLK (sg1
             2   49.4959    0.1348    0.2086    0.9741 ^ u_survivor/g_port[1].u_port/q[4]$_DFF_PN0_/Q (sg13g
             1   34.7014    0.0376    0.1159    1.0900 ^ u_survivor/u_bank1/wire4584/X (sg13g2_buf_4)
                            0.0509    0.0034    1.0934 ^ u_survivor/u_bank1/u_macro/A_ADDR[4] (RM_IHPSG13_1P
                                                1.0934   data arrival time
                                      0.0500    0.7617   clock uncertainty
                                     -0.0448    0.7169   clock reconvergence pessimism
                                      0.3135    1.0304   library hold time
                                                1.0304   data required time
                                                0.0630   slack (MET)

The layout and its clock network:

.. image:: layout_release_1_4_2to1.png
   :width: 640

.. image:: clock_tree_release_1_4_2to1.png
   :width: 640

Release run
~~~~~~~~~~~

``signoff run signoff/eqrx_2to1_150.toml -j 12 --release --out
build/signoff/release_2to1_150`` ran in a fresh clone of 344149e on the
release build, in its own output folder so that the recorded run's logs
stay, and took 14 min::

    PASS  drc          3 of 3 items passed, 423 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eqrx_2to1_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

From 51796a2 to 344149e only documents, ``runs/signoff.csv`` and
``signoff/pending`` changed. ``make handoff-views LAYOUT=2to1`` in the
release build's clone wrote the derivative's views in 4.5 min, and
``check-handoff-sdc`` passed its four files; the strip's views were written
in the base's build from main (99f94bc) and passed its six.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The own clock-slew check failed: five clock pin transitions are over
  150 ps at slow on the final extraction, the worst 179.3 ps at
  ``clock_branch_1437/A``, and 118.3 ps at fast::

      over: clock_leaf_339/A rise 0.1552 ns > 0.150 ns, clk_core, slow
      over: clock_branch_1280/A rise 0.1597 ns > 0.150 ns, clk_core, slow
      over: clock_branch_1437/A rise 0.1793 ns > 0.150 ns, clk_core, slow
      clock_slew mode func_150 slow: slowest clock pin 179.3 ps (limit 150.0 ps) at clock_branch_1437/A

  ``clock_branch_1437`` and ``clock_branch_1280`` are the cluster buffers
  at the west end of the south and north survivor rows (x = 1,472 um, at
  the band's edges), each driven by its branch driver on the trunk at
  (2,024, 571) um across about 1,000 um of default-rule wire, with two or
  three more loads on the net. In the strip's 551 um channel the same
  branches stayed under 127.6 ps. The sign-off command's clock checks
  passed, since its slew limit is Liberty's and the SDC's, and the ECO
  stage's test found no clock-path slew violation on its estimate. This
  target had one attempt. The next is a repeater on branch stubs longer
  than the repeater distance, confined to the derivative so that the
  strip's tree stays as taped out.
* The core fill check failed: 62.4% of the core against 62%, while every
  region is at most 59.0%. The core is sized from the frozen netlist at
  52.0%, against 50.9% on the strip, and the clock tree, repairs, hold
  cells and ECO stage added 5.9 points (56.5% at global placement). One
  attempt was made.
* Trials 1 and 2 and the first clock tree of trial 3 missed, as recorded
  above, and the first ECO build's antenna passes did not converge.
* The release build reused the synthesis and placement databases of the
  first route's build. The make target builds them from a clean checkout,
  but this release's record does not show that build.
* The derivative's 133 MHz grade was not signed off.
* The RTL check leaves 588 of 25,244 compare points to random cycles, as on
  the strip.
* CI took 26.6 min on 9388d40 with the derivative's flow added, while an
  ECO stage ran beside it, against the 20 minutes that it aims at. On
  abd7e64 on an idle machine it passed in 14.9 min.
* The ECO stage prints "neighbours of ... routed again 0" in antenna passes
  after the second, where no neighbour is released.
