Detailed route of the first placement
=====================================

The same ``make final NUM_CORES=8`` run of a608713 went on through detailed
routing, antenna repair, fill and the flow's final report. Figures are the
flow's own (``5_2_route`` log, ``5_route_drc.rpt``, ``6_finish.rpt``,
``6_report`` log), not a sign-off run.

Detailed routing started from 28,321 violations after its first pass and
reached none:

::

    [INFO DRT-0199]   Number of violations = 28321.
    [INFO DRT-0199]   Number of violations = 12808.
    [INFO DRT-0199]   Number of violations = 11907.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 52 antenna violations.
    ...
    [INFO GRT-0012] Found 4 antenna violations.
    [INFO GRT-0015] Inserted 4 diodes.

The router's DRC report of the final route is empty. The final report, with
parasitics extracted by OpenRCX, gives:

::

    tns max -6.99
    wns max -1.01
    Worstcase IR drop: 9.77e-03 V    Percentage drop  : 0.81 %
    Net              : VSS
    Worstcase IR drop: 1.81e-02 V    Percentage drop  : 1.51 %

The worst path is the recovery check of ``u_traceback/emit_left[7]`` against
the synchronized core reset (``u_core_reset/stage2``), so the reset's fanout
tree, which no repair step treats as a clock, sets the figure. The IR figures
are the flow's own estimate with its default feed over every top strap, not
the sign-off drop at the workload's power.

==============================  ========  =============
Figure                          Global    Final
                                route     (extracted)
==============================  ========  =============
slow setup WNS (ns)             -0.46     -1.01
slow setup TNS (ns)             -4.06     -6.99
router violations               n/a       0
==============================  ========  =============

Not done
--------

The GDS was still being written when this record was made. The whole
sign-off run (timing in both modes at both corners, crossings, equivalence,
power, IR drop, DRC and LVS) and the project's own checks on this layout have
not been run, so no sign-off figure exists for it.
