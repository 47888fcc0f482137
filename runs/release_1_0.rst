Release 1.0
===========

Release 1.0 is commit a73dd4d. Its RTL is that of 71e2c38 and its flow that
of 99c3306, whose layout signed off in the closure build. The commit adds
only the thread count and extra arguments of ``make signoff`` as variables.

The release run was made in a fresh clone of a73dd4d whose build folder was
a link to an empty cache folder, with the default thread counts
(``NUM_CORES=8``, ``ECO_THREADS=12``, ``SIGNOFF_CORES=8``):

1. ``make signoff SIGNOFF_ARGS=--record`` built the layout from synthesis to
   GDS, ran the ECO stage and the whole sign-off run with ``--record``, and
   then the own checks (``make -k checks``).
2. Beside that sign-off run, ``signoff run signoff/eqrx.toml --release -j 7
   --out build/signoff/release`` ran in a second fresh clone of a73dd4d whose
   build link points to the same cache folder, so that it compared its
   figures with the committed record of the closure build.
3. ``make -o eco handoff`` wrote the hand-off views from the ECO layout.

Build
-----

The build took 2 h 22 min from an empty folder to the ECO stage's GDS.
Every stage database from synthesis to the base layout's ``6_final.odb``,
and the ECO stage's ``6_final.odb`` and final netlist, have the same checksum
as in the closure build (run B). The ECO stage's parasitic files differ from
run B's only in their date line, and its GDS only in the dates of the
library and its 259 cells (the BGNLIB and BGNSTR records, compared record by
record). Only the global route database differs in checksum, with a log
that is the same line for line, and the routed database after it is again
identical. The difference that the reproduction of
11f7aba found at that stage therefore does not reach the layout.

=====================  ==========  ===========================================
Stage                  Time (s)    Note
=====================  ==========  ===========================================
floorplan              31
global placement       1,860       two placements ran at once, see below
resize, detailed       255
placement
clock tree             149         2,157 hold delay cells, 13 clock nets split
global route           432         no overflow, setup +0.096 ns after repair
detailed route         3,377       2,072 s routing at 8 threads, 0
                                   violations, three antenna rounds (34, 3
                                   and 1 violations, 49 diodes)
final report, GDS      210
ECO stage              1,856       four extractions, three repair rounds,
                                   with its report and GDS
=====================  ==========  ===========================================

The ECO stage's rounds, on its own extraction, repeat those of the closure
build to the picosecond:

=====  ================  ===========  =====  ============
Round  Setup, extracted  Hold (fast)  Cells  Nets rerouted
       (slow, ns)        extracted    added
=====  ================  ===========  =====  ============
1      -0.219 (2)        +0.101       40     85
2      +0.049            +0.046       5      41
3      -0.040 (1)        +0.102       3      16
4      +0.078            +0.102
=====  ================  ===========  =====  ============

Faults in the run's own scripting
---------------------------------

The wrapper script that started steps 2 and 3 waited for a process whose
command line began ``signoff run signoff/eqrx.toml -j 8``. A CI run of the
same commit, started a few minutes later in a third clone, matched it, so
both steps started six minutes into the build:

* The release run of that moment found no layout and failed (``SIGNOFF FAIL
  eqrx``, 6 checks passed, every layout check stopped on the missing
  ``6_final.odb``). It was run again once the layout was there, and that
  second run is the one recorded below.
* ``make handoff`` called the flow's finish target in the same build folder,
  which ran global placement a second time beside the first for 29 minutes.
  It stopped with an error when the other process had already renamed the
  stage's log. The stage's database is identical to the closure build's by
  checksum, as is every later one.

When ``make handoff`` was run again after the layout was built, it started
the ECO stage again: ORFS merges the base layout's GDS on every call of its
finish target (its rule has a phony prerequisite), and the ECO stage
depended on that GDS. It was stopped after its first extraction had
rewritten the round-1 parasitic files, which no check reads, and the stage's
log, whose first version is kept in the output of ``make signoff``. The ECO
stage's results, which both sign-off runs read, were not touched (their
dates are those of the build). The views were then written with ``make -o
eco handoff``. A later commit (b8bb3ef) makes the ECO stage depend on the
routed database instead of the GDS. With its Makefile, ``make handoff`` on
the release build folder merged the base GDS again, found the ECO stage up
to date and wrote the same views in 100 s.

Sign-off
--------

Both runs gave SIGNOFF PASS for eqrx on the same layout. The run of ``make
signoff`` took about 100 minutes with ``-j 8``, most of them in DRC (5,936
s), and the release run 24 minutes with ``-j 7`` beside it. The release run
applies the release bars, under which no open item may stand, and leaves out
the kit's extra DRC rules, as the command does for a release of over 10,000
cells. Its record check compared its figures with the committed record of
the closure build, and all 16 lay within 2%. The ``--record`` run rewrote
``runs/signoff.csv`` with the same content as that record.

====================  ==================  ==================  =========================================
Check                 make signoff        --release           Figure or note
====================  ==================  ==================  =========================================
lock, design, size    PASS                PASS
structure, rtl        PASS                PASS
bench                 PASS                PASS                17 of 17 items
gatesim               PASS                PASS                24 of 24 items
equiv                 PASS                PASS                with scan_en = 0; in the release run 71
                                                              of 25,151 points rest on 20,000 random
                                                              cycles
crossings             PASS                PASS                13 of 13
coverage              PASS                PASS                98.9% of lines, 98.2% of branches
mutants               PASS                PASS                27 of 30 (all), 18 of 20 (control), the
                                                              same draw and survivors as before
placement, macros     PASS                PASS
grid, routing         PASS                PASS                no router violation
antenna, lvs          PASS                PASS
parasitics, corners   PASS                PASS
slack                 PASS                PASS                setup +0.078 ns (func, slow), hold
                                                              +0.102 ns (fast), hold in shift +0.102 ns
clocks                PASS                PASS                slowest clock pin 107 ps at typical
                                                              (u_viterbi_reset), port skew 0.270 ns
electrical            PASS                PASS
sdc, constrained      PASS                PASS
exceptions            PASS                PASS                15 exceptions on 48,162 endpoints
power                 PASS                PASS                63.6 mW on the workload (typical)
ir                    PASS                PASS                0.12% (VDD), 0.11% (VSS), ideal supplies
                                                              at the TopMetal2 pins
drc                   PASS                PASS                no marker; extra rules only in the run of
                                                              make signoff; density and SRAM insides
                                                              not checked
goals                 PASS                PASS                die 2,664,692 um2 (goal 2,665,000)
record                N/A (written)       PASS                16 of 16 within 2%
====================  ==================  ==================  =========================================

The verdicts were ``SIGNOFF PASS eqrx: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` and ``SIGNOFF PASS eqrx: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (release).

Own checks
----------

``make -k checks`` ran at the end of ``make signoff`` and every check
passed:

* reset propagation in four states, on the RTL and on the final netlist
  (``xprop_reset: PASS, no X or Z on the control outputs after any reset``);
* the scan shift through all ten chains at 40 ns (577, 901 to 905 and 55
  flip-flops, 7,851 in all, no mismatch);
* the clock slew check, which finds no maximum transition on clock paths in
  either mode's constraints and so has no limit to hold;
* the TopMetal2 spacing check (16 straps wider than 5 um, no TM2.bR
  violation).

``make signoff`` ended with status 0 after 4 h 2 min.

Hand-off views
--------------

``make -o eco handoff`` wrote the nine views in 69 s. The abstract, both
Liberty models, the netlist and both constraint folders are byte for byte
those written from the closure build, and the parasitic files differ only in
their date line. The figures in the integration notes therefore stand for
this layout, among them clk_core's model latency of 1.894 to 2.447 ns (slow)
and 0.861 to 1.118 ns (fast). The largest pin capacitance of the slow model
is that of clk_core (246.7 fF), and scan_core_out[7] reads 33.4 fF, so the
350 fF seen on that pin in an earlier model is gone.

In the release layout only ``sg13g2_buf_16`` (2,189) and ``sg13g2_slgcp_1``
(232) drive the 2,424 clock nets, besides the three clock ports, and no
inverter drives one, as the mapping table states.

Not run or not checked
----------------------

* The release run's record check compared its figures with the closure
  build's record, not with this run's.
* The region fill after the clock tree is as in the closure build (four
  regions at 60 to 66%); see runs, "Trial of a smaller hold margin and tree
  buffer".
