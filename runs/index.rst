.. ----------------------------------------------------------------------------
.. index.rst   Table of layout and verification runs
.. ----------------------------------------------------------------------------

========================
CIR Tracker Run Register
========================

1 Runs
======

Every run that decided something is listed below, with the stage it reached.
Slack is in ns at the slow corner (setup) and the fast corner (hold) in mode
``func``, with 5% OCV and the specification's uncertainty. Clocks are ideal
before the clock tree. Overflow is the placer's final density overflow. Area is
the core area in mm2, and utilization counts cells and macros over the core.

==========  =======  ==========  =======  =====  =======  ========  ====  =============  =====================
Run         Commit   Stage       WNS      TNS    Hold     Overflow  DRC   Area, util.    Record
==========  =======  ==========  =======  =====  =======  ========  ====  =============  =====================
lanes-24    c0384a8  placement   +1.188   0      +0.061   0.095     n/a   2.368, 44.4%   `LANES selection`_
lanes-28    c0384a8  placement   +1.177   0      -0.031   0.098     n/a   2.368, 46.2%   `LANES selection`_
lanes-32    c0384a8  placement   +1.128   0      +0.085   0.098     n/a   2.368, 48.0%   `First placement`_
lanes-36    c0384a8  placement   +1.165   0      +0.040   0.099     n/a   2.368, 49.9%   `LANES selection`_
lanes-40    c0384a8  placement   +1.185   0      +0.090   0.100     n/a   2.368, 51.8%   `LANES selection`_
trial-rt    c875a2b  routed      +1.464   0      -0.462   0.098     0     2.368, 48.8%   `Trial route`_
place-ci    e2f9f44  placement   +1.182   0      +0.043   0.099     n/a   2.368, 48.0%   `First placement`_
==========  =======  ==========  =======  =====  =======  ========  ====  =============  =====================

Runs lanes-24 to lanes-40 come from ``scripts/lanes_sweep.sh``, which places
each value of LANES in the same outline, so only the LANES = 32 run speaks for
the floorplan's utilization. The hold miss of lanes-28 (-0.031 ns, ideal
clocks, before hold repair after the tree) was not followed up, because
LANES = 28 was not chosen. The counts are in ``lanes.csv``.

Run trial-rt is a clock tree and route of the lanes-32 placement, read by the
sign-off command without a GDS. Its slack is the sign-off's over both modes and
all corners with extracted parasitics, and its DRC column is the router's own
check.

.. _LANES selection: lanes_selection.rst
.. _First placement: first_placement.rst
.. _Trial route: trial_route.rst

2 Verification runs
===================

The mutant runs of the testbench at two seeds, with the directed cases that a
capture fault called for and every survivor with its reason, are recorded in
`Mutant runs`_.

.. _Mutant runs: mutants.rst
