.. ----------------------------------------------------------------------------
.. first_pass.rst   First whole sign-off run on a routed layout
.. ----------------------------------------------------------------------------

============================
First Whole Sign-off Runs
============================

1 Run
=====

Run signoff-1 is ``make THREADS=8 RECORD=1 signoff`` in a fresh clone of
commit 673f4f5, with an empty build folder and HOME set to /tmp. It rebuilt
the level from the RTL to the merged GDS (synthesis, floorplan on the frozen
outline, scan swap, grid, placement and stitching, clock trees, routing,
ECO, metal fill, GDS merge), then ran every check of the sign-off command in
both modes (``func`` and ``shift``) at the slow, typical and fast corners, and
then the project's own checks on the final layout. The whole target took
51 minutes, of which DRC took 47 and the rebuild about four.

The final layout is the same as that of run route-2 (``make gds`` on eight
threads, recorded in `Clock trees`_): both final DEFs and netlists have the
same checksums.

2 Result
========

Sign-off ended as follows.

::

    SIGNOFF FAIL cir_tracker (not signed off): 28 passed; failed: record;
      not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cir_tracker:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared

The record check failed only on its own pending row, which was written
before any record existed. The run wrote ``runs/signoff.csv``, and the row has
been removed, so nothing is pending. The lock check was not applicable,
because the clone has no copy of the locked limits beside it. The project's
own checks all passed: the floorplan check, the scan check (eight chains of
654 to 655 registers on ``clk`` and 70 on ``aclk``, ``scan_en`` through 839
buffers at fanout 8 at most), the scan shift simulation of the final netlist
(eight chains, 719 bits each, no wrong or unknown bit) and the four-state
runs.

The checks and their times are listed below.

============  ======  ============================================================
Check         Time    Result
============  ======  ============================================================
design        2 s     14 of 14
size          13 s    26,502 logic cells synthesized, of 62,000
structure     44 s    7 of 7, with the 38 unread inputs listed in the configuration
bench         52 s    13 of 13, nine runs
antenna       114 s   1 of 1
placement     133 s   3 of 3
crossings     134 s   4 of 4
parasitics    136 s   3 of 3
electrical    136 s   19 of 19
slack         145 s   39 of 39
corners       147 s   12 of 12
coverage      153 s   100% of lines, 99.0% of branches
grid          157 s   7 of 7
equiv         167 s   6 of 6
clocks        267 s   16 of 16
exceptions    268 s   3 of 3
constrained   268 s   19 of 19
sdc           276 s   21 of 21
gatesim       439 s   18 of 18
routing       498 s   6 of 6, no router violation
macros        551 s   19 of 19
power         552 s   4 of 4
ir            693 s   2 of 2
rtl           748 s   7 of 7
mutants       754 s   26 of 30, and 19 of 20 in control logic
lvs           998 s   13 of 13
drc           2820 s  3 of 3, extra rules included
goals         0 s     4 of 4, die area included
============  ======  ============================================================

The main figures are listed below.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Setup slack, worst (func, slow)             +1.122 ns
Hold slack, worst (func and shift, fast)    +0.042 ns
Setup slack, shift (slow)                   +18.283 ns
Placed cells, without fill                  32,799 (4,651 flip-flops)
Cell area, utilization                      564,788 um2, 46.9%
Die                                         2,001.12 x 1,262.52 um, 2,526,454 um2
Clock latency (aclk, slow), skew            1.699 ns, 0.085 ns
Port register skew                          0.021 ns
Clock-pin slew (typical)                    62 ps
Wire length, vias                           1.82 m, 245,783
Power (workload)                            33.6 mW, 6.8 mW of it in the clock
Static IR drop                              0.08% (1.0 mV)
Longest sweep, update latency, missed       837 cycles, 8,502 cycles, 0
==========================================  ==========================================

3 Notes of the run
==================

The run printed the notes below, which say what its checks left out.

* DRC and LVS take the seven SRAMs as black boxes, checked at their pins
  and for spacing to their metal. Density rules were not checked, because the
  configuration does not ask for them (section 4).
* The rtl check compared 11 of 15,436 points (``u_tree.root_sum[10]`` and
  others) over 20,000 random cycles instead of proving them. The equiv check
  and ``make equiv`` prove the final netlist equal to the RTL.
* Both equivalence checks compare with ``scan_en`` and ``test_mode`` at 0 and
  leave the scan outputs out. The scan shift simulation covers the chains.
* Crossings were searched in mode ``func`` only, and the reset bypass of test
  mode (``other/rst_n``) is listed with its reason and not verified.
* The static IR drop feeds each supply over all its TopMetal1 pin shapes,
  not at the crossings of the chip's TopMetal2 grid.
* Power takes its activity from a run without cell delays, so glitch power is
  left out.
* The five mutants that survived (1, 3, 26, 27 and 104) are the same as at
  commit e2f9f44 with the review run added, and are listed in `Mutant runs`_
  with their reasons.

4 Density rules
===============

The configuration does not ask for the kit's density rules, so the whole run
did not check them. They were run once on the same GDS as a probe, with the
main rules and without the extra ones (``signoff run`` on a copy of the
configuration with ``[decks] density = true``, ``--only drc``, 25 minutes). The
layout fails ten density rules, listed below, so the metal fill of the final
stage is not enough for the kit's minimum densities.

==========  ==========================================  =======
Rule        Requirement                                 Markers
==========  ==========================================  =======
AFil.g      Global Activ density at least 35%           1
M1.j        Global Metal1 density at least 35%          1
M2.j        Global Metal2 density at least 35%          1
M3.j        Global Metal3 density at least 35%          1
M4.j        Global Metal4 density at least 35%          1
M5.j        Global Metal5 density at least 35%          1
M1Fil.h     Metal1 and fill, 25% in any 800 um window   9
M2Fil.h     Metal2 and fill, 25% in any 800 um window   13
M3Fil.h     Metal3 and fill, 25% in any 800 um window   2
TM2.c       Global TopMetal2 density at least 25%       1
==========  ==========================================  =======

TopMetal2 belongs to the chip, so TM2.c is for chip integration to meet. The
others stay open for the block, and the density rules are to join the
sign-off configuration once the fill meets them.

5 Second whole run
==================

Run signoff-2 is ``make THREADS=8 signoff`` in the project's own folder at
commit c26ae4a, which holds the record of signoff-1 and no pending row. Its
final DEF has the same checksum as that of signoff-1. It ended as follows,
after 54 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3123 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every step ran and passed its own bar

The lock check compared the limits with the locked copy, and the record check
found every figure within 2% of ``runs/signoff.csv``. The four checks that
were not applicable have nothing to judge here: no frozen placement, no
committed view to rebuild, no hardened block and no planted fault are
configured. The density rules of section 4 are not part of this verdict.

.. _Clock trees: clock_tree.rst
.. _Mutant runs: mutants.rst
