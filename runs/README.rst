Runs
====

One row per run that decided something. Timing is at the slow corner
(slow_1p08V_125C) unless a row says otherwise; hold is at the fast corner.
``signoff.csv`` holds the figures of the latest recorded sign-off run, as
``signoff run --record`` wrote them.

RTL freeze
----------

The RTL is frozen at commit d0b0251 (rtl/ and design.json's file list), with
TAPS = 8. At that commit the bench passes all 17 items, and coverage is 98.8% of
lines and 97.7% of branches (clean build); coverage runs in CI.
On the netlist of the clean build the 52% starting utilization and the 4:1
strip give a die of 3,258.785 by 817.695 um (2,664,692 um2). A later change
to the RTL names, in its commit, the report, review row or failing test that
calls for it. One such change followed: 71e2c38 (the FIFO overflow toggle
waits for the core's acknowledge), for the bench's overflow run, which failed
on the frozen RTL.

Run table
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tap sizing
     - 4b5bdde
     - synthesis (Yosys only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 822,651 (TAPS 8)
     - Tap count from the first synthesis
   * - first placement
     - a608713
     - detailed placement
     - -0.466
     - -3.14
     - -0.206 (slow), -0.092 (fast)
     - n/a
     - n/a
     - 1,376,019 (synthesis with SRAMs, before scan)
     - First placement of the full design
   * - clock tree and global route
     - a608713
     - global route
     - -0.46
     - -4.06
     - repaired by the flow (458 hold buffers), not read at sign-off
     - 0
     - n/a
     - n/a
     - Clock tree and global route of the first placement
   * - detailed route
     - a608713
     - final report (no GDS yet)
     - -1.01
     - -6.99
     - repaired by the flow, not read at sign-off
     - 0
     - 0 (router)
     - n/a
     - Detailed route of the first placement
   * - sign-off of the first layout
     - a608713 (run from 70f52a0)
     - whole sign-off run and own checks
     - -1.477
     - -17.26
     - -0.193
     - 0
     - 1 short (Metal5 supply)
     - n/a
     - First sign-off run of the routed design
   * - clean build, placement
     - 651015d
     - detailed placement
     - +0.012
     - 0.00
     - -0.255 (slow), -0.102 (fast), before the tree
     - n/a
     - n/a
     - 1,522,072 (with SRAMs)
     - Clean build of the frozen RTL
   * - clean build, base layout
     - 651015d
     - whole sign-off run and own checks
     - -4.119
     - -146.5 (flow's ECO report)
     - +0.002
     - 0
     - 0 (DRC and router)
     - 1,211,300 (sign-off figure)
     - Clean build of the frozen RTL
   * - clean build, ECO round
     - f063087 on 651015d
     - whole sign-off run and own checks
     - -0.432
     - -1.578
     - +0.051
     - 0
     - 0
     - n/a
     - Clean build of the frozen RTL
   * - run A, correlated flow on the frozen RTL
     - 51e616f (ECO d4f0207)
     - ECO layout, sign-off timing, clocks and electrical
     - +0.154
     - 0.00
     - +0.103
     - 0
     - 0 (router)
     - n/a
     - Closure build
   * - run B, closure build
     - 71e2c38 (ECO 99c3306)
     - whole sign-off run (SIGNOFF PASS) and own checks
     - +0.078
     - 0.00
     - +0.102
     - 0
     - 0
     - 1,195,100 (sign-off figure)
     - Closure build
   * - release 1.0
     - a73dd4d
     - make signoff from a clean checkout (SIGNOFF PASS), release run (SIGNOFF
       PASS) and views
     - +0.078
     - 0.00
     - +0.102
     - 0
     - 0
     - 1,195,100 (sign-off figure)
     - Release 1.0
   * - trial, hold margin 0.08 ns
     - a73dd4d with HOLD_SLACK_MARGIN 0.08 (side clone)
     - global route
     - +0.101 (flow estimate)
     - 0.00
     - repaired by the flow, 630 delay cells
     - 0
     - n/a
     - n/a
     - Trial of a smaller hold margin and tree buffer
   * - trial, hold margin 0.08 ns and sg13g2_buf_8 tree
     - a73dd4d with HOLD_SLACK_MARGIN 0.08 and CTS_BUF_LIST sg13g2_buf_8 (side clone)
     - global route
     - +0.052 (flow estimate)
     - 0.00
     - repaired by the flow, 868 delay cells
     - 0
     - n/a
     - n/a
     - Trial of a smaller hold margin and tree buffer
   * - designed clock tree, steps 1 to 3
     - a668a1c, 629bebb (side clone, release placement)
     - global route
     - +0.101, +0.060, -0.068 (flow estimate)
     - 0.00
     - repaired by the flow, 1,640, 120 and 110 delay cells
     - 0
     - n/a
     - tree 38,144, 37,442, 41,103
     - Designed clock tree
   * - clean build of the designed tree
     - 629bebb
     - make signoff; every sign-off group that ended passed, drc and record
       cut off by the machine's stop
     - +0.165 (ECO stage's extraction)
     - 0.00
     - +0.034 (ECO stage's extraction)
     - 0
     - 0 (router)
     - tree 41,103
     - Designed clock tree
   * - first release run of 1.1
     - 4dce339 (record), 35d06a4 (release run)
     - make signoff from a clean checkout (SIGNOFF PASS, the own clock-slew
       check failed), release run (SIGNOFF PASS) and views
     - +0.106
     - 0.00
     - +0.048
     - 0
     - 0
     - 1,095,650 (sign-off figure)
     - Release 1.1
   * - clock-path slew, second attempt
     - 96732ee
     - make signoff, stopped in drc; routing (one open trunk net) and
       parasitics failed, own clock-slew check passed
     - +0.189 (ECO stage's extraction)
     - 0.00
     - +0.024 (ECO stage's extraction)
     - 0
     - 0 (router), 1 open
     - n/a
     - Designed clock tree, "Clock-path slew on the extraction"
   * - release 1.1, earlier cut (clk_core spread 0.308 ns, over its
       target)
     - f2346be (record), 5f6e83d (release run)
     - make signoff from a clean checkout (SIGNOFF PASS, own checks
       passing), release run (SIGNOFF PASS) and views
     - +0.110
     - 0.00
     - +0.057
     - 0
     - 0
     - 1,095,950 (sign-off figure)
     - Release 1.1, "Earlier cut: 5f6e83d"
   * - balancing on measured offsets, side build (clock tree stage onward
       on the placement of f2346be)
     - 82af31b
     - ECO layout; sign-off's placement, parasitics, slack, clocks,
       electrical, routing and power passed (clk_core spread 0.183 ns)
     - +0.128
     - 0.00
     - +0.037
     - 0
     - 0
     - 1,096,660 (sign-off figure)
     - Designed clock tree, "Balancing on measured offsets"
   * - release 1.1
     - 82af31b (record), 7c7158e (release run)
     - make signoff from a clean checkout (SIGNOFF PASS, own checks
       passing), release run (SIGNOFF PASS) and views
     - +0.128
     - 0.00
     - +0.037
     - 0
     - 0
     - 1,096,660 (sign-off figure)
     - Release 1.1
   * - spares, test build (scan enable of the spares on the root net)
     - 2fef9f4
     - route; clock tree stage's repair 0.632 ns short on SCE pins; the
       change routed on its final layout with 10 neighbours, wiring check
       and frozen passed
     - -0.632 (clock tree stage)
     - -552.8 (clock tree stage)
     - +0.080 (clock tree stage)
     - 0
     - 0 (router)
     - n/a
     - Release 1.2, "Spare cells", "The change on the test build"
   * - base of release 1.2, side build
     - 1b516d0
     - ECO layout; sign-off in two partial runs, every group passed (23
       and 6, drc included), record not checked; own checks passed; the
       change did not route on it
     - +0.349
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,120,457 (sign-off figure)
     - Release 1.2
   * - change on the base of release 1.2, side build
     - 1b516d0 (base), 114e912 (change)
     - change's layout in two rounds of mapping and route after an antenna
       violation; sign-off without its six slowest groups, 24 passed, after
       one failure of electrical on fanout 9
     - +0.186
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,120,457 (sign-off figure)
     - Release 1.2, "Antenna violations after the route", "A fanout of nine"
   * - release 1.2, clean build
     - 3bbdce1, then d9938fb
     - ``make signoff --record``: SIGNOFF PASS for eqrx (29) and
       eqrx_iq_swap (30), drc with extra rules included; own checks passed
       on both layouts
     - +0.186 (change), +0.349 (base)
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,120,457 (sign-off figure)
     - Release 1.2, "Clean build and sign-off"
   * - release 1.2, release runs
     - da35816
     - ``signoff run --release``: SIGNOFF PASS for eqrx (30) and
       eqrx_iq_swap (31), records 16 of 16; views written
     - +0.186 (change), +0.349 (base)
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,120,457 (sign-off figure)
     - Release 1.2, "Release runs and views"
   * - 150 MHz trial t21
     - 8df1620
     - placement (trial); then routed and extracted at the ECO stage's
       round 1, stopped there
     - -0.964 (placement), -1.199 (routed)
     - -5.61 (placement)
     - +0.049 (routed, fast)
     - 0
     - n/a
     - n/a
     - Release 1.3, "Trial at 150 MHz"
   * - 150 MHz trial t22, a placement box for each tap
     - f1a889a with tap boxes
     - placement; boxes taken out again
     - -1.410 (repair), -4.815 (after the stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3, "Trial at 150 MHz"
   * - 150 MHz layout build t23
     - e3a8854
     - routed and extracted at the ECO stage's round 1, stopped there for
       the build of 65d4573
     - -0.539 (placement), -0.856 (global route), -0.835 (routed)
     - -2.16 (placement), -4.82 (routed)
     - +0.047 (routed, fast)
     - 0
     - n/a
     - n/a
     - Release 1.3, "Placement of the layout build"
   * - 150 MHz RTL trials (carrier KI shift; with Booth rows)
     - e3a8854 with the change, then with -booth
     - placement (trial)
     - -0.585, then -0.339
     - -3.14, then -0.88
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3, "RTL and synthesis changes"
   * - 150 MHz layout build t24
     - 65d4573 (ECO stage at 1d8086d)
     - ECO layout; sign-off without coverage, mutants, gatesim, rtl, drc,
       lvs and record: eqrx every group run passed, eqrx_150 failed slack
       only; own checks passed
     - +0.497 (133 MHz), -0.337 (150 MHz)
     - -1.617 (150 MHz)
     - +0.061
     - 0
     - 0 (router)
     - 1,127,983 (sign-off figure)
     - Release 1.3, "Layout build t24", "Sign-off of t24"
   * - 150 MHz synthesis trial without the generic ABC pass
     - 0cab76b with ``SYNTH_ARGS = -noabc``
     - synthesis (trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,444,647 (synthesized, +6.1%)
     - Release 1.3, "Carry-lookahead group sums"
   * - 150 MHz RTL trial, Booth digits and carry-lookahead filter products
     - 168bf30 with the tap change
     - placement (trial)
     - -0.023 (placement)
     - -0.0 (placement)
     - n/a
     - n/a
     - n/a
     - 1,377,020 (synthesized)
     - Release 1.3, "Carry-lookahead group sums"
   * - 150 MHz layout build t25
     - 168bf30 (same files, built in a clone of 0cab76b)
     - ECO layout; sign-off without coverage, mutants, drc and record:
       every group passed at both grades but the slack group's stale
       pending row; own clock-slew check failed (193.2 ps)
     - +0.953 (133 MHz), +0.119 (150 MHz)
     - 0.00
     - +0.060
     - 0
     - 0 (sign-off drc, 5,941 s)
     - 1,131,300 (sign-off figure)
     - Release 1.3, "Layout build t25"
   * - 150 MHz layout build t26
     - 168bf30 base (t25's stages), ECO stage at 72190d1
     - ECO layout; sign-off as t25: every group run passed at both grades;
       own clock-slew check failed (159.1 ps), latest clk_core register
       2.217 ns; gatesim and rtl passed at both grades, lvs and drc
     - +0.953 (133 MHz), +0.119 (150 MHz)
     - 0.00
     - +0.060
     - 0
     - 0 (sign-off drc, 4,712 s)
     - 1,131,300 (sign-off figure)
     - Release 1.3, "Layout build t26"
   * - 150 MHz ECO trial t27, trunks held as special wiring
     - f075c59 (t25's base stages)
     - stopped in round 1's detailed route (DRT-0053); taken back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3, "Layout build t26"

   * - 150 MHz ECO trials of the held round route (t26's base)
     - 6987cce, 1a0c82e, c77d262, 7ead6f4, 04a2e39
     - each stopped in round 1 and was taken up by the next fix: DRT-0218
       on nets left without a wire, then one antenna violation that diodes
       and jumpers left
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3, "Held routes in the ECO stage"
   * - Release 1.3 release build and recorded run
     - b344765 base from an empty folder, ECO stage at d1b6d99, recorded
       run at b637d81
     - ECO layout; SIGNOFF PASS eqrx (30 passed) and eqrx_150 (29 passed),
       every own check passed; no trunk moved; slowest clock pin 127.6 ps
     - +0.957 (133 MHz), +0.123 (150 MHz)
     - 0.00
     - +0.062
     - 0
     - 0 (sign-off drc, 4,603 and 4,561 s)
     - 1,131,032 (sign-off figure)
     - Release 1.3, "Release build", "Recorded run"
   * - base from main, release 1.4
     - 99f94bc from an empty folder; ECO stage again at 51796a2
     - ECO layout; every stage database, the netlist, the DEF and the ECO
       result with release 1.3's checksums; GDS identical but for its time
       stamps
     - +0.123 (release 1.3's record)
     - 0.00
     - +0.062
     - 0
     - 0
     - as release 1.3
     - Release 1.4, "The base unchanged"
   * - 2:1 trials 1 to 4
     - 4c41096 to 2dd880a
     - placement at 150 MHz; trial 4 met the gate
     - -1.099, -0.407, -0.004, 0.000 (placement)
     - -3.45, -1.70, -0.00, 0.00
     - n/a
     - n/a
     - n/a
     - regions at most 56.6% (trial 4)
     - Release 1.4, "Trial at 150 MHz"
   * - 2:1 first route, for the clock wire fit
     - 2dd880a
     - final, strip's clock wire table; fit of the derivative's table
     - -0.422 (global route), +0.11 (flow's final report)
     - n/a
     - +0.080 (tree stage)
     - 0
     - 0
     - n/a
     - Release 1.4, "Clock network"
   * - 2:1 release build, first ECO stage
     - d80e821
     - stopped in round 2: antenna passes routed 16,256 nets and left 34
       violations
     - -0.118 (round 1), +0.010 (round 2)
     - n/a
     - +0.024 (round 2)
     - 0
     - 34 antenna nets
     - n/a
     - Release 1.4, "Route and ECO stage"
   * - 2:1 release build and recorded run
     - 51796a2 (placement of the first route's build)
     - ECO layout; SIGNOFF PASS eqrx_2to1_150 (29 passed); own checks passed
       but clock slew (179.3 ps) and core fill (62.4%)
     - +0.053
     - 0.00
     - +0.063
     - 0
     - 0 (sign-off drc, 3,101 s)
     - 1,133,536 (sign-off figure)
     - Release 1.4, "Recorded run"
   * - 2:1 release run
     - 344149e on the release build
     - ``signoff run --release``: SIGNOFF PASS eqrx_2to1_150 (30 passed),
       records 17 of 17; views of both layouts written
     - +0.053
     - 0.00
     - +0.063
     - 0
     - 0 (sign-off drc, 423 s, no extra rules)
     - 1,133,536 (sign-off figure)
     - Release 1.4, "Release run"
   * - 1.5 strip, first build
     - ae69ad1 (ff2dd21 at sign-off)
     - ECO layout; sign-off failed setup at 150 MHz and crossings at both
       grades; stopped before DRC ended
     - -0.056 (eqrx_150)
     - -0.42
     - n/a
     - 0
     - n/a
     - n/a
     - Release 1.5, "Strip, first build"
   * - 1.5 strip, second build and recorded run
     - b7b7d5c (561eea5 at sign-off)
     - ECO layout; every sign-off check passed at both grades but DRC,
       whose extra rules timed out at 180 min; own checks passed but core
       fill (62.5%)
     - +0.104 (eqrx_150), +0.938 (eqrx)
     - 0.00
     - +0.062
     - 0
     - no verdict (extra rules timed out)
     - 1,174,412 (sign-off figure)
     - Release 1.5, "Strip sign-off"
   * - 1.5 strip release runs
     - cb95bbc on the strip's build
     - ``signoff run --release``: SIGNOFF PASS eqrx (31 passed) and eqrx_150
       (30 passed), records 16 of 16 each
     - +0.104 (eqrx_150), +0.938 (eqrx)
     - 0.00
     - +0.062
     - 0
     - 0 (sign-off drc, 1,566 and 1,653 s, no extra rules)
     - 1,174,412 (sign-off figure)
     - Release 1.5, "Strip release runs"
   * - 1.5 derivative build and recorded run
     - ae69ad1 (05544cf at sign-off)
     - ECO layout; SIGNOFF PASS eqrx_2to1_150 (29 passed); own checks passed
       but core fill (62.6%)
     - +0.014
     - 0.00
     - +0.061
     - 0
     - 0 (sign-off drc, 10,369 s)
     - 1,176,243 (sign-off figure)
     - Release 1.5, "Derivative sign-off"
   * - 1.5 derivative release run
     - 23cd9d8 on the derivative's build
     - ``signoff run --release``: SIGNOFF PASS eqrx_2to1_150 (30 passed),
       records 17 of 17
     - +0.014
     - 0.00
     - +0.061
     - 0
     - 0 (sign-off drc, 1,839 s, no extra rules)
     - 1,176,243 (sign-off figure)
     - Release 1.5, "Derivative release run"
   * - 1.5 strip recorded run, patience 2
     - 8cbbe62 on the strip's build
     - SIGNOFF PASS eqrx (30 passed); eqrx_150 no verdict (rtl failed once,
       passed alone; run killed for lack of memory during DRC); own checks
       passed but core fill (62.5%)
     - +0.104 (eqrx_150), +0.938 (eqrx)
     - 0.00
     - +0.062
     - 0
     - 0 at 133 MHz (sign-off drc with extra rules, 17,054 s); none at 150 MHz
     - 1,174,412 (sign-off figure)
     - Release 1.5, "Strip recorded run with the extra rules"
   * - 1.5 derivative, area recovery in the ECO stage
     - a0771ce, ``ECO_AREA_RECOVERY=1``, copy of the derivative's build
     - ECO layout (not signed off); core fill 62.2% (FAIL), setup missed
     - -0.011 (ECO stage's last extraction)
     - -0.011
     - +0.062
     - 0
     - not run
     - 1,165,694 (cells of the database, without fill)
     - Release 1.5, "Area recovery in the ECO stage"
   * - 1.5 strip, area recovery in the ECO stage
     - a0771ce, ``ECO_AREA_RECOVERY=1``, copy of the strip's build
     - ECO layout (not signed off); stage met on its fourth extraction; core
       fill 62.2% (FAIL)
     - +0.108 (ECO stage's last extraction)
     - 0.00
     - +0.063
     - 0
     - not run
     - 1,164,353 (cells of the database, without fill)
     - Release 1.5, "Area recovery in the ECO stage"
   * - main's flow, derivative
     - 03b1216
     - ECO layout (stage met on its fourth extraction); own checks fail
       core fill (62.220%), decoder region (60.004%) and clock slew
       (242.8 ps); sign-off's timing group alone passed (8 of 8)
     - +0.081 (ECO stage's last extraction)
     - 0.00
     - +0.062
     - 0
     - not run
     - 1,165,745 (cells of the database, without fill)
     - Core fill, "Derivative ECO stage"
   * - main's flow, strip
     - 03b1216
     - detailed route (61.783%); ECO stage stopped in round 1 (-0.597 ns
       extracted); with ``ECO_AREA_RECOVERY=1 ECO_LEAF_TRANSITION=0.125``
       -0.846 ns at round 2 and -1.786 ns at round 3, stopped
     - -0.597 (ECO stage's first extraction)
     - -50.98
     - +0.059
     - 0
     - not run
     - 1,154,526 (cells of the base database, without fill)
     - Core fill, "Strip ECO stage"
