Clock tree and global route of the first placement
==================================================

The placement of a608713 (record "First placement of the full design") went
on through the clock tree and global routing in the same ``make final
NUM_CORES=8`` run. The figures below are read from the flow's own reports
(``4_cts_final.rpt``, ``5_global_route.rpt``) and logs, slow corner unless
stated. They are the flow's view and not a sign-off timing.

Clock tree
----------

The tree builder took clk_core from its east pin with leaf clusters of at most
eight sinks (CTS_CLUSTER_SIZE 8, CTS_BUF_DISTANCE 100); the root was not
placed near the registers' centroid by a script of the project, so the
design review's row DR8 is not met by construction yet. The constraints were
read again on the built tree, and the repair after it resized 557 cells and
inserted 458 hold buffers, then stopped with
``[WARNING RSZ-0062] Unable to repair all setup violations``.

::

    Clock clk_core
       3.38 source latency u_afe_fifo/chip_valid$_DFF_PN0_/CLK ^
      -2.06 target latency u_preamble_detect/u_window_gate/u_cell/CLK ^
       1.50 setup skew

The 1.50 ns is measured to a clock-gate pin, which sits earlier in the tree
than the registers that the gate drives, so it overstates the skew between
registers. The registers' own spread and the port registers' distance from
the mean arrival have not been measured yet.

Global route
------------

========  ========  ========  =========
Layer     Resource  Demand    Overflow
========  ========  ========  =========
Metal2    395,563   162,382   0
Metal3    466,270   219,743   0
Metal4    393,837   30,576    0
Metal5    439,228   83,629    0
========  ========  ========  =========

Total wire length is 4,803,091 um over 70,209 nets, with no overflow.

=====================  ==============  ============  ============
Figure                 Placement       Clock tree    Global route
=====================  ==============  ============  ============
slow setup WNS (ns)    -0.466          -0.55         -0.46
slow setup TNS (ns)    -3.14           -11.28        -4.06
=====================  ==============  ============  ============

The placement column is from ``scripts/flow/report_timing.tcl`` with ideal
clocks; the other two are the flow's reports with the propagated tree.

Not done
--------

Detailed routing was running when this record was written. Antenna repair,
fill, the GDS and the sign-off run have not been made.
