First sign-off run of the routed design
=======================================

The routed layout of commit a608713 (runs, "Detailed route of the first
placement") was streamed to GDS with ``make final`` and given the whole
sign-off run, ``signoff run signoff/eqrx.toml -j 8``, from a worktree of
commit 70f52a0 (same RTL, constraints and flow as a608713). The lock item is
N/A in that run only because the worktree had no lock beside it; the
repository's limits files are byte-equal to the locked ones. The run had no
``[[crossing]]`` entries yet.

Verdict
-------

====================  ========  =================================================
Check                 Result    Figure or first failure
====================  ========  =================================================
design, size          PASS      58,832 cells
structure, placement  PASS
bench, gatesim        PASS      17 runs; 24 gate-level runs on both netlists
coverage              PASS      98.8% lines, 97.9% branches
mutants               PASS      survivors: 3 of all, 3 of control (listed below)
equiv, rtl            PASS      88 of 25,103 points of rtl rest on random runs
crossings             FAIL      1,089 (func) and 8,406 (shift) crossings unlisted
electrical            FAIL      33 pins over 300 fF, 15 over 2.507 ns (slow)
slack                 FAIL      setup -1.477 ns (func, slow), hold -0.193 ns
routing               FAIL      1 short, VDD to VSS on Metal5 at (53.8, 30.1) um
lvs                   FAIL      the same short
clocks, sdc           PASS      22 and 22 items
goals                 PASS      bench_cycles_per_kchip 4,000
constrained           PASS
exceptions, corners   PASS
parasitics, antenna   PASS
grid, macros          PASS
power                 PASS      64.8 mW on the workload (typical corner)
ir                    PASS      0.12% on each rail (supplies ideal at the
                                TopMetal2 pins)
drc                   PASS      no violation (7,723 s); density not checked
record                ERROR     no runs/signoff.csv row yet (no --record run)
====================  ========  =================================================

Setup fails in func at the slow corner on 48 endpoints, by 17.26 ns in all.
All are the filter product of one tap::

    u_equalizer/g_tap[3].u_tap/sample[4]  ->  .../product[21]   -1.4773 ns
     1   16.9385    0.1228    0.2174    2.6957 ^ .../u_run_gate/u_cell/GCLK
     1   59.8915    0.8277    0.7224    5.3330 v .../_3900_/Y (sg13g2_nand3_1)
     1   48.8085    0.6805    0.6174    7.0840 v .../_4021_/Y (sg13g2_nand3_1)
     1   99.8727    1.2942    1.0376   11.2508 ^ .../_4576_/Y (sg13g2_xnor2_1)
                             -0.6101    9.7967   library setup time

Single-drive gates on 50 to 100 fF of wire take 2.4 ns of the path, and the
last one's 1.29 ns slew adds 0.6 ns of setup time at the product register.
The flow's final report gave this path -0.27 ns. The hold misses (25
endpoints at the fast corner) are survivor bank data pins, whose clock
arrives about 0.26 ns after that of the gated write register that drives
them::

    u_survivor/u_write01/q[2] -> u_survivor/u_bank0/u_macro/A_DIN[2]  -0.1933 ns (fast)

The flow had repaired hold with a margin of 0.05 ns. The capacitance misses
are flip-flops and gates that drive long nets unbuffered (worst
``u_capture/cap_data[22]`` Q, 430 fF).

The Metal5 short lies where a VSS strap of the Metal5 grid ran 0.5 um
beside a VDD rail, under that rail's via stack to TopMetal1. The straps'
offset had been counted from the wrong row.

The core reset's recovery paths, the worst in the flow's own report
(-1.01 ns), pass at sign-off (+0.15 ns) once clock reconvergence pessimism
is removed, but they still cross 2 mm through single-drive buffers.

Clock tree
----------

Insertion delay and spread of every register's clock pin, from
``scripts/flow/clock_report.tcl`` on the flow's own parasitics, slow
corner; the port registers are those within six gates of a port:

=========  =====  ===================  =======  =============================
Clock      Sinks  Insertion (ns)       Spread   Farthest port register from
                                                the mean arrival
=========  =====  ===================  =======  =============================
clk_core   7,211  2.666 to 3.345       0.679    -0.048 ns (mac_data[4])
clk_afe      575  1.057 to 1.255       0.198    -0.138 ns (AFE sample register)
clk_reg       55  0.738 to 0.849       0.111    (clock gate counted, see below)
=========  =====  ===================  =======  =============================

Six clk_core sinks had no arrival in that report, and the clk_reg figure
counted a clock gate as a port register. The script was corrected after this
run. Sign-off's own clocks check passed at every corner, so the MAC link
registers lie within its port-skew limit of the mean arrival; the root was
left to the tree builder, not placed by a script.

The project's own checks
------------------------

``make checks`` on this layout:

================  ======  ===================================================
Check             Result  Note
================  ======  ===================================================
xprop_reset       PASS    RTL and the final netlist
scan_shift        FAIL    8 of 10 chains lost their first bit (see below)
clock_slew        PASS    the SDC sets no clock-path transition limit
tm2_spacing       PASS    16 TopMetal2 lines, no TM2.bR violation
================  ======  ===================================================

All 7,835 registers were traced on the ten chains. The first bit of eight
chains came out unknown because the behavioural clock gate left its latch at
X until the clock first fell, so a chain whose first register sits behind a
gate missed the first edge. With the latch evaluated at time zero the ten
chains shift 100 bits each without a mismatch, and the self test still fails
the cut chain. The failure of one check had stopped ``make checks`` before
clock_slew and tm2_spacing, which were run by hand; each check is now a
target of its own under ``make -k``.

Mutant survivors
----------------

=============  ============================================================
Set            Mutation
=============  ============================================================
all            ``u_equalizer.g_tap[1].u_tap.sample`` never reset
all            ``u_mac_out.g_slot[11].u_slot.q`` never reset
all            ``u_afe_reset.stage1`` stuck at 1
control        ``u_viterbi.write`` stuck at 1 in the update of ``pend_top``
control        ``u_mac_out.record_write`` stuck at 0 in ``byte_ready``
control        ``u_afe_fifo.core_up`` stuck at 1 in ``accept``
=============  ============================================================

These need sharper tests (a register read of the chip counters after an AFE
reset, an output check in the first cycle after a core reset). They are
open.

Fixes that followed
-------------------

* Each unit takes the core reset from a register of its own
  (``rtl/reset_stage.sv``), so the release trees are local (commit d0b0251).
* The Metal5 straps are placed from the row height, each centred on a rail of
  its own net (commits d0b0251, 651015d).
* Repair margins of 20% on capacitance and slew, 0.1 ns on setup and
  0.15 ns on hold.
* ``[[crossing]]`` entries for every crossing, with their reasons. Run on
  this layout with its reset register's name, the crossings check passes 13
  of 13.
* The scan shift check's clock gate model, as above.
