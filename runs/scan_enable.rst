.. ----------------------------------------------------------------------------
.. scan_enable.rst   Balanced scan_en tree in place of repair chains
.. ----------------------------------------------------------------------------

================
Scan Enable Tree
================

1 Finding
=========

``scan_en`` drives the scan enable of the 4,651 flip-flops and the test
enable of the 34 clock gates. The scan swap hangs all 4,685 enables on the
port net, and the placement's repair then split that net for the fanout limit
of 8. It built chains rather than a tree. On the final layout of run
scanen-base the farthest enable sits behind 15 repeaters, and the net holds
839 of them (588 buffers, 251 inverters). Both modes hold ``scan_en`` by case
analysis, so no timing check saw the chains, and setup in mode shift stood at
+18.3 ns. The report of the tree on that layout, at the slow corner, gives the
following lines.

::

    depth (repeaters)                  15
    latest arrival                 23.481  u_lanes.g_lane[11].u_lane.chain[20]$_DFF_PP0_/SCE
    latest delay from the pin       5.990
    worst slew in the tree          0.688

2 Change
========

The placement stage now builds the tree (``flow/scan_enable.tcl``, sourced by
``flow/place.tcl`` after the timing-driven global placement and before
repair). It collects every input behind ``scan_en`` through the repeaters
that earlier steps left, removes those repeaters, and cuts the enables by
recursive bisection of their locations into the fewest clusters of at most 8.
A buffer is placed at the centroid of each cluster, and the buffers are
clustered again for the level above, up to one buffer at the pin. For 4,685
enables the levels hold 1, 2, 10, 74 and 586 buffers. Each buffer then grows
from ``sg13g2_buf_1`` until the slew at its loads is under 0.3 ns by the
placement's wire estimate. A first build with a target of 0.5 ns left 0.606 ns
at a clock gate once routed, above the 0.408 ns of the chains, so the target
was lowered. The buffers, their nets and the port net are marked don't-touch
in the database, which carries the mark through the clock tree, routing, ECO
and final stages. The final layout holds the same 673 buffers in 5 levels.

The scan check now also counts the repeaters from the pin to each enable, and
fails when any enable is deeper than ``SCAN_ENABLE_DEPTH`` (6, set in
``flow/flow.mk`` as ceil(log8(4,685)) + 1). The planted fault deep_enable puts
7 buffers in series ahead of one enable, and the check rejects it. The final
layout of scanen-base fails the same check with 15 levels.

``make scan-enable-report`` times the tree on the final layout in mode shift,
one corner a session. It lifts the case analysis of ``scan_en`` and gives the
port the 16 ns input budget of that mode, counted from the mean ``clk``
arrival. It stops when the inputs are missing, when a net of the tree has no
parasitics or when an enable is not timed.

3 Runs
======

Both runs start from the committed power grid of commit fd41f92 (synthesis,
floorplan, scan swap and grid copied from ``build/``) and run on three
threads. The final stage of both ran ``final.tcl`` as committed at fd41f92.

* scanen-base is the committed flow, place to final. Its final DEF has the
  same checksum as that of signoff-1.
* scanen-route is the flow with the change, built with
  ``make place cts route eco BUILD=build/scanen THREADS=3`` and the final
  stage. The synthesized netlist was held with ``-o``, so that the netlist of
  fd41f92 was kept.

Sign-off ran the checks slack and electrical on each final DEF with
``signoff run COPY --only slack,electrical --out build/signoff/scanen -j 3``,
where COPY is a copy of the configuration whose ``[files]`` point at the
run's folder.
The tree was reported with
``make scan-enable-report BUILD=build/scanen SCAN_ENABLE_SPEF_SLOW=build/signoff/scanen/parasitics/slow_1p08V_125C.spef``
and the fast corner's SPEF alike, so that it is timed on sign-off's
parasitics. The checks ran as
``make check-scan check-scan-fails scan-shift BUILD=build/scanen THREADS=3``.

4 Results
=========

The figures of the two runs are compared below. The tree's figures come from
``make scan-enable-report`` and the slacks from sign-off's slack check, the
worst of registers and output ports.

========================================  ===============  ===============
Figure                                    scanen-base      scanen-route
========================================  ===============  ===============
Repeaters in the scan_en tree             839              673
Depth (repeaters), largest fanout         15, 8            5, 8
Latest arrival at an enable, slow         23.481 ns        19.632 ns
Delay from the pin, slow                  5.990 ns         1.851 ns
Delay from the pin, fast                  2.187 ns         0.769 ns
Worst slew at an enable, slow             0.408 ns         0.326 ns
Worst slew in the tree, slow              0.688 ns         0.326 ns
Worst slew in the tree, fast              0.235 ns         0.178 ns
Setup slack at the enables, slow          +17.168 ns       +20.871 ns
Hold slack at the enables, fast           +0.218 ns        +0.099 ns
Setup, mode shift, slow                   +18.283 ns       +18.160 ns
Hold, mode shift, fast                    +0.042 ns        +0.049 ns
Setup, mode func, slow                    +1.122 ns        +1.130 ns
Hold, mode func, fast                     +0.042 ns        +0.049 ns
Cells, final layout                       32,798           33,030
========================================  ===============  ===============

The check on scanen-route gave these lines.

::

    PASS scan_enable        scan_en reaches 4685 enables (4651 flip-flops, 34 clock gates) through 673 repeaters, 0 other loads
    PASS scan_en_fanout     674 nets in the scan_en tree, largest fanout 8, limit 8
    PASS scan_en_depth      5 repeaters from scan_en to the farthest enable, bound 6
    as expected  deep_enable: FAIL scan_en_depth      12 repeaters from scan_en to the farthest enable, bound 6

``make check-scan-fails`` passed 7 of 7, and the scan shift simulation
returned every bit of the eight chains. Sign-off passed slack (39 of 39) and
electrical (19 of 19) on both runs. ``make equiv``, run in an export of
fd41f92 with the changed flow files, proved the final netlist of scanen-route
equal to the RTL (EQUIVALENT, exit 0). ``make check-flow-fails`` in the same
export stopped on all five planted faults.

The hold slack at the enables fell, because the shorter tree brings the edge
sooner after a ``scan_en`` change at 0 ns.

5 Effect on the clock trees
===========================

The clock tree stage of scanen-route built a larger ``clk`` tree than that of
scanen-base, as listed below from the final stage's clock report.

==========================================  ===============  ===============
Figure                                      scanen-base      scanen-route
==========================================  ===============  ===============
clk tree cells                              798              1,010
Mean clk latency at the flip-flops, slow    1.370 ns         1.650 ns
Skew at the flip-flops, slow                0.077 ns         0.109 ns
Earliest SRAM clock pin from the mean       -0.072 ns        -0.090 ns
Port registers from the mean, slow          -0.022, +0.010   -0.045, +0.049
==========================================  ===============  ===============

The tree builder created 764 buffers for ``clk`` in scanen-base and 976 in
scanen-route. The scan_en buffers do not stand in its way. In the first build
(target 0.5 ns, 991 buffers) they were taken out again ahead of the clock
tree stage, and the builder still created 1,017. The difference lies in the
placement around the registers, which the legalization of the new buffers
shifts, and the builder reacts strongly to small changes there. The committed
flow with a placement density of 0.552 in place of 0.55 gave 786 buffers and
0.2 ns more latency, and building the scan_en tree after the repairs in place
of before them gave 967.

6 On the gated layout
=====================

The RTL then gained 35 clock gates, so the tree was built again by the
placement of the gated RTL. In run signoff-3 (commit 4f7f580) it reaches
4,720 enables (4,651 flip-flops and 69 clock gates) through 677 buffers, 1,
2, 10, 74 and 590 by level, 5 deep. ``make scan-enable-report`` on that
layout, with the parasitics of signoff-3, gave the following.

========================================  ===============
Figure                                    signoff-3
========================================  ===============
Delay from the pin, slow, fast            2.084, 0.884 ns
Worst slew in the tree, slow, fast        0.726, 0.277 ns
Setup slack at the enables, slow          +20.531 ns
Hold slack at the enables, fast           +0.082 ns
Setup, mode shift, slow                   +18.979 ns
Hold, mode shift, fast                    +0.049 ns
========================================  ===============

The worst slew lies at the test enables of lane clock gates, which the
clustering by count put with flip-flops far from them. It is well within the
2.51 ns limit of the enables, but above the 0.3 ns that the sizing aimed at
from placement estimates. Run signoff-3 passed every check, the clocks check
among them, with the SRAM clock pins up to 0.076 ns before the mean.

7 Not run or open
=================

* No whole sign-off run was made on scanen-route itself, nor a GDS merge,
  DRC or LVS. The whole run signoff-3 covers the tree on the gated layout.
* The larger ``clk`` tree was not looked into further. Its SRAM clock pins
  reach up to 0.090 ns before the mean, where the specification gives
  0.072 ns for signoff-1.
* Sign-off never times the scan_en tree, because both modes hold it constant.
  The arrival, slew and slack at the enables rest on the report's own budget
  of 16 ns.
* The placement's wire estimate rates the long nets near the root at up to
  0.87 ns of slew, which no buffer size brings under the target, while routed
  they stay under 0.33 ns. The sizing does not see routed wires.
