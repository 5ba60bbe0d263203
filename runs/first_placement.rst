.. ----------------------------------------------------------------------------
.. first_placement.rst   First placement of the full-size netlist
.. ----------------------------------------------------------------------------

===============
First Placement
===============

1 Run
=====

The full-size netlist at LANES = 32 (RTL of commit d9bed7f) was synthesized
and taken through floorplan, scan swap, power grid, global placement, scan
stitching, repair and detailed placement by ``make place`` (run lanes-32 of
``scripts/lanes_sweep.sh`` at commit c0384a8, four threads). Timing is read in
mode ``func`` with the slow corner for setup and the fast corner for hold, 5%
OCV, 0.26 ns setup and 0.05 ns hold uncertainty, and ideal clocks.

2 Result
========

The design met the issue's bar of a setup WNS no worse than -0.43 ns (5% of the
8.695 ns period) at its first placement, so no RTL change was needed for
timing. The figures are listed below.

==========================  =====================================
Figure                      Value
==========================  =====================================
Placed cells                31,409 (4,651 scan flip-flops)
Clock gates                 34
Buffers, ties               3,146, 1,018
Setup WNS, TNS              +1.128 ns, 0
Hold WNS (fast corner)      +0.085 ns
Utilization                 48.0% of a 2.368 mm2 core
Final density overflow      0.098
==========================  =====================================

The worst path runs from a lane's product sign register into a quadrant sum
(+1.128 ns). Next come the reads of the sample memory S0 (+1.175 ns) and of
the partial-sum memories E0 and E1 (+1.177 ns and up) into their registers at
the macro pins, where about 6.9 ns of the stage is the macros' clock-to-output
at the slow corner. Each has more than 1 ns of slack before the clock tree.
The report lines are as follows.

::

    1.128  u_lanes.g_lane[0].u_lane.prod_neg  ->  u_tree.quad_sum[21]
    1.175  u_smp0.u_macro                      ->  u_capture.s0_q[19]
    1.177  u_err0.u_macro                      ->  u_tree.e0_q[0]
    1.193  u_err1.u_macro                      ->  u_tree.e1_q[14]

3 Placement at the landing commit
=================================

The capture fixes and assertion changes after the first placement moved the
placed design a little. ``make place`` in a fresh clone at commit e2f9f44
(run place-ci, eight threads, as CI runs it) gave 31,444 cells (3,007 buffers,
1,018 ties, 4,651 scan flip-flops), setup WNS +1.182 ns with TNS 0, hold
+0.043 ns with ideal clocks, a final density overflow of 0.099 and 48.0%
utilization by the placer's count (47.7% by the floorplan check's), with the
8 scan chains passing the floorplan check.

4 Not checked
=============

Clock tree, routing, extraction and the sign-off timing of both modes have
not been run on this placement. The outline is still the first estimate of the
specification and will be fixed at RTL freeze, so the utilization of 48% will
move to 46%. Hold at placement uses ideal clocks and says little about hold
after the tree.
