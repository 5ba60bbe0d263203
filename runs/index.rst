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

==============  =======  ============  =======  =====  =======  ========  ====  =============  ===============================
Run             Commit   Stage         WNS      TNS    Hold     Overflow  DRC   Area, util.    Record
==============  =======  ============  =======  =====  =======  ========  ====  =============  ===============================
lanes-24        c0384a8  placement     +1.188   0      +0.061   0.095     n/a   2.368, 44.4%   `LANES selection`_
lanes-28        c0384a8  placement     +1.177   0      -0.031   0.098     n/a   2.368, 46.2%   `LANES selection`_
lanes-32        c0384a8  placement     +1.128   0      +0.085   0.098     n/a   2.368, 48.0%   `First placement`_
lanes-36        c0384a8  placement     +1.165   0      +0.040   0.099     n/a   2.368, 49.9%   `LANES selection`_
lanes-40        c0384a8  placement     +1.185   0      +0.090   0.100     n/a   2.368, 51.8%   `LANES selection`_
trial-rt        c875a2b  routed        +1.464   0      -0.462   0.098     0     2.368, 48.8%   `Trial route`_
place-ci        e2f9f44  placement     +1.182   0      +0.043   0.099     n/a   2.368, 48.0%   `First placement`_
route-2         673f4f5  GDS           +1.122   0      +0.042   0.099     0     2.457, 46.9%   `Clock trees`_
signoff-1       673f4f5  GDS           +1.122   0      +0.042   0.099     0     2.457, 46.9%   `First pass`_
signoff-2       c26ae4a  GDS           +1.122   0      +0.042   0.099     0     2.457, 46.9%   `First pass`_
gating-base     fd41f92  placement     +1.137   0      n/a      0.099     n/a   2.457, 46.0%   `Clock gating`_
gating-place    eed86ee  placement     +1.189   0      n/a      0.098     n/a   2.457, 45.6%   `Clock gating`_
scanen-base     fd41f92  routed        +1.122   0      +0.042   0.099     0     2.457, 46.9%   `Scan enable tree`_
scanen-route    9ddf640  routed        +1.130   0      +0.049   n/a       0     2.457, n/a     `Scan enable tree`_
int-1           4f7f580  GDS           +1.164   0      +0.049   0.098     0     2.457, 46.6%   `Clock gating`_
signoff-3       4f7f580  GDS           +1.164   0      +0.049   0.098     0     2.457, 46.6%   `Clock gating`_
signoff-4       62903a0  GDS           +1.164   0      +0.049   0.098     0     2.457, 46.6%   `Release 1.0`_
release-1       62903a0  GDS           +1.164   0      +0.049   0.098     0     2.457, 46.6%   `Release 1.0`_
signoff-5       bb87578  GDS           +1.164   0      +0.049   0.098     0     2.457, 46.6%   `Release 1.0`_
release-2       bb87578  GDS           +1.164   0      +0.049   0.098     0     2.457, 46.6%   `Release 1.0`_
handoff-1       8ff243f  views         n/a      n/a    n/a      n/a       n/a   n/a            `Release 1.0`_
eco-1           8555682  GDS           +1.163   0      +0.053   n/a       0     2.457, 46.8%   `Latency alarm ECO`_
eco-trial-1     0e3b911  GDS           +1.164   0      +0.054   n/a       0     2.457, 46.8%   `Latency alarm ECO`_
record-1.1      0463296  GDS           +1.164   0      +0.054   n/a       0     2.457, 46.8%   `Latency alarm ECO`_
signoff-6       0f1327c  GDS           +1.164   0      +0.054   n/a       0     2.457, 46.8%   `Release 1.1`_
release-3       0f1327c  GDS           +1.164   0      +0.054   n/a       0     2.457, 46.8%   `Release 1.1`_
g133-1          ed905c4  GDS           -0.022   -0.11  +0.042   0.099     0     2.457, 46.9%   `133 MHz grade`_
g133-2          e97ad57  GDS           +0.141   0      +0.047   0.099     0     2.457, 46.9%   `133 MHz grade`_
g133-signoff    e97ad57  GDS           +0.141   0      +0.047   0.099     0     2.457, 46.9%   `133 MHz grade`_
record-1.2      57a0637  GDS           +0.141   0      +0.047   0.099     0     2.457, 46.9%   `133 MHz grade`_
signoff-7       8cc2921  GDS           +0.141   0      +0.047   0.099     0     2.457, 46.9%   `Release 1.2`_
release-4       8cc2921  GDS           +0.141   0      +0.047   0.099     0     2.457, 46.9%   `Release 1.2`_
profile-1.1     c7910da  power         n/a      n/a    n/a      n/a       n/a   2.457, 46.8%   `Power recovery`_
lp-0            46c94cd  GDS           +1.167   0      +0.046   0.099     0     2.457, 46.8%   `Power recovery`_
lp-1            46c94cd  final         +1.137   0      +0.070   0.099     n/a   2.457, 46.9%   `Power recovery`_
lp-2            46c94cd  GDS           +1.114   0      +0.055   0.099     0     2.457, 46.9%   `Power recovery`_
lp-3            46c94cd  GDS           +0.691   0      +0.052   0.099     0     2.457, 46.9%   `Power recovery`_
record-1.3      5a0d944  GDS           +1.114   0      +0.055   0.099     0     2.457, 46.9%   `Power recovery`_
signoff-8       ef96c0b  GDS           +1.114   0      +0.055   0.099     0     2.457, 46.9%   `Release 1.3`_
release-5       ef96c0b  GDS           +1.114   0      +0.055   0.099     0     2.457, 46.9%   `Release 1.3`_
congestion-1.3  f8de69a  global route  +1.182   0      +0.035   0.099     n/a   2.457, 46.0%   `Congestion at global routing`_
compact-1       f8de69a  GDS           +1.165   0      +0.045   n/a       0     1.936, n/a     `Compact outline`_
island-1        5c55f36  global route  +1.193   0      +0.018   0.099     n/a   1.936, 58.3%   `Compact outline`_
compact-2       5c55f36  GDS           +1.240   0      +0.061   0.099     0     1.936, 59.6%   `Compact outline`_
congestion-1.4  5c55f36  global route  +1.238   0      +0.020   0.099     n/a   1.936, 58.3%   `Congestion at global routing`_
record-1.4      9fa3719  GDS           +1.233   0      +0.073   0.099     0     1.936, 59.6%   `Compact outline`_
density-1.4     b315e8f  GDS           n/a      n/a    n/a      0.099     0     1.936, 59.6%   `Compact outline`_
signoff-9       b315e8f  GDS           +1.233   0      +0.073   0.099     0     1.936, 59.6%   `Release 1.4`_
release-6       b315e8f  GDS           +1.233   0      +0.073   0.099     0     1.936, 59.6%   `Release 1.4`_
mend-trial-1    none     routed        +0.025   0      n/a      n/a       n/a   2.457, 46.9%   `Sweep timer ECO`_
mend-1.2.1      20e9250  GDS           +0.141   0      +0.047   n/a       0     2.457, 46.9%   `Sweep timer ECO`_
mend-1.4.1      20e9250  GDS           +1.233   0      +0.073   n/a       0     1.936, 59.6%   `Sweep timer ECO`_
signoff-10      5931a76  GDS           +1.233   0      +0.073   n/a       0     1.936, 59.6%   `Releases 1.2.1 and 1.4.1`_
release-7       e50319f  GDS           +0.141   0      +0.047   n/a       0     2.457, 46.9%   `Releases 1.2.1 and 1.4.1`_
release-8       6fe1d93  GDS           +1.233   0      +0.073   n/a       0     1.936, 59.6%   `Releases 1.2.1 and 1.4.1`_
==============  =======  ============  =======  =====  =======  ========  ====  =============  ===============================

Runs lanes-24 to lanes-40 come from ``scripts/lanes_sweep.sh``, which places
each value of LANES in the same outline, so only the LANES = 32 run speaks for
the floorplan's utilization. The hold miss of lanes-28 (-0.031 ns, ideal
clocks, before hold repair after the tree) was not followed up, because
LANES = 28 was not chosen. The counts are in ``lanes.csv``.

Run trial-rt is a clock tree and route of the lanes-32 placement, read by the
sign-off command without a GDS. Its slack is the sign-off's over both modes and
all corners with extracted parasitics, and its DRC column is the router's own
check.

Runs route-2, signoff-1 and signoff-2 use the outline fixed at RTL freeze.
Run route-2 was made in a working folder on the flow that was then committed
as 673f4f5, signoff-1 is ``make signoff`` in a fresh clone of 673f4f5, and
signoff-2 is ``make signoff`` in the project's folder at c26ae4a, which ended
with SIGNOFF PASS. Their final layouts are the same, and their slack and DRC columns are the sign-off's,
with DRC by the kit's deck on the merged GDS. The post-route paths of the
reduction tree and the broadcast in that layout are in `Post-route paths`_,
generated by ``make paths``.

Runs gating-base and gating-place place the RTL at freeze and the clock-gated
RTL on the same flow. Runs scanen-base and scanen-route take the RTL at
freeze through routing on the flow before and after the scan_en tree, with
slack and hold from sign-off's slack check. Run int-1 ran 22 sign-off checks
(all but lock, design, bench, coverage, mutants, DRC, LVS, rebuilt, record and
those with nothing to judge) on the routed layout of the clock-gated RTL with
the scan_en tree. Run signoff-3 is the whole sign-off run on that layout, both
configurations at once in the project's folder with the record written, as
``make RECORD=1 signoff`` runs them; the main configuration ended with SIGNOFF
PASS and the density configuration with SIGNOFF OPEN on TopMetal2's global
density alone, and the project's own checks of ``make signoff`` passed.
Run signoff-4 is ``make -j2 signoff`` in a clean checkout of commit 62903a0
beside the locked limits, and run release-1 is the release run of the main
configuration on the same build. Both main runs ended with SIGNOFF PASS on a
final DEF equal to that of signoff-3, and release 1.0 rests on them.
Runs signoff-5 and release-2 repeat them in a clean checkout of commit
bb87578, with the same verdicts on the same final DEF.

Run handoff-1 built the hand-off views of the 1.0 layout from the router's
extraction with sign-off's rules and RC corners and checked them against the
output of signoff-3 (*CIR Tracker Integration Notes*, section 2). Run eco-1 is
the release 1.1 ECO on the 1.0 database in the project's folder, with its
slack from the final stage's own extraction. Run eco-trial-1 is the ECO's
sign-off configuration on that layout, which failed only its bench, on two
reads that the bench's clock model got wrong, and the record. Run record-1.1
is both configurations of release 1.1 with the record written, on the same
layout with the corrected bench.
Run signoff-6 is ``make -j2 signoff`` in a clean checkout of commit 0f1327c
beside the locked limits. It rebuilt both releases and ran all four
configurations and the project's checks on both layouts; its slack, hold and
DRC columns are those of the 1.1 layout, and its 1.0 layout gave the figures
of signoff-4 on the same final DEF. Run release-3 is the release run of the
ECO configuration on the same build, and release 1.1 rests on both.

Runs g133-1 and g133-2 are the 133 MHz grade of release 1.2 built by the flow
with ``GRADE=133`` in the project's folder, before and after the planned clock
skew; their slack and hold columns are sign-off's slack check on each layout,
and the DRC column of g133-1 is the router's own check.
Run g133-signoff is the grade's whole sign-off configuration on the layout of
g133-2, and run record-1.2 is both configurations of the grade with the record
written, on the same layout with its views (`133 MHz grade`_). Run signoff-7
is ``make -j3 signoff`` in a clean checkout of commit 8cc2921 beside the
locked limits. It rebuilt all three releases and ran all six configurations
and the project's checks on the three layouts; its slack, hold and DRC
columns are those of the grade, and its 1.0 and 1.1 layouts are the final
DEFs of signoff-6. Run release-4 is the release run of the grade's
configuration on the same build, and release 1.2 rests on both.

Run profile-1.1 is sign-off's power check alone on the final layout of
release 1.1, whose per-instance power gives the profile of the power
recovery (`Power recovery`_). Runs lp-0 to lp-3 are layouts of release 1.3's
flow with ``REVISION=lp``: the 1.1 RTL through that flow (at four threads),
the patched RTL with the released clock tree settings, with the tree without
``sg13g2_buf_16`` (the layout of release 1.3), and that layout with cells
downsized. Their slack and hold columns are sign-off's slack check, but for
lp-1, whose columns come from the final stage's own extraction. Run
record-1.3 is both configurations of release 1.3 with the record written, on
the layout of lp-2 with its views.
Run signoff-8 is ``make -j4 signoff`` in a clean checkout of commit ef96c0b
beside the locked limits. It rebuilt all four releases and ran all eight
configurations and the project's checks on the four layouts; its slack, hold
and DRC columns are those of release 1.3, and its 1.0, 1.1 and 1.2 layouts
are the final DEFs of signoff-7. Run release-5 is the release run of release
1.3's configuration on the same build, and release 1.3 rests on both.

Runs congestion-1.3 and congestion-1.4 route the clock-tree layouts of
release 1.3 and of run compact-2 globally, with the route stage's layers,
derating and options, and repair and detail-route nothing
(`Congestion at global routing`_). Their slack and hold columns are timed on
parasitics estimated from the global routes, and neither left overflow in
the global routes. Their overflow and utilization columns are those of the
placement that they read. Both were made before the congestion scripts were
committed, and congestion-1.4 ran the scripts that commit 2fafdf5 holds.

Runs compact-1 to record-1.4 belong to release 1.4, the compact outline, built
with ``REVISION=compact`` (`Compact outline`_). Run compact-1 is the first
compact layout, whose placement failed the floorplan check on the channels of
the macro rows and on the tap store's keep-out. The next build overwrote it,
so its placer overflow and final utilization were not kept. Run compact-2 is
the layout of release 1.4 with those two faults fixed. The slack, hold and DRC
columns of both come from the final stage's own extraction and the router's
check. Run island-1 is compact-2's commit with the tap store as an island at
the east edge, taken through the clock tree and global routing outside the
project's folder to decide the tap store's position, with slack and hold from
its global routes. Run record-1.4 is release 1.4's main configuration with the
record written, on the layout of compact-2 with its views in views/1.4, and
its slack, hold and DRC columns are sign-off's. It ended with SIGNOFF PASS,
and its density configuration failed on the global density of Metal2 and
Metal3 as well as on the pending TM2.c, which the dense fill of commit 2cee542
mended. Run density-1.4 is the density configuration's DRC check alone on the
GDS with that fill, which ended open on TM2.c alone. Run signoff-9 is ``make
-j4 THREADS=8 signoff`` in a clean checkout of commit b315e8f beside the
locked limits, which rebuilt all five releases and ran all ten configurations
and the project's checks on the five layouts; its slack, hold and DRC columns
are those of release 1.4. Run release-6 is the release run of release 1.4's
configuration on the same build, and release 1.4 rests on both (`Release
1.4`_). Release 1.4's rows give the utilization at placement (58.3%, by the floorplan
check for compact-2 and by the placement's own report for island-1) for runs
that stop before detailed routing, and the final utilization (59.6%,
sign-off's figure on the layout of compact-2) for the routed ones.

Runs mend-trial-1 to release-8 belong to releases 1.2.1 and 1.4.1, the ECOs
of the saturating sweep timer on the routed layouts of releases 1.2 and 1.4
(`Sweep timer ECO`_). Runs mend-1.2.1 and mend-1.4.1 are the ECO layouts,
built by ``make GRADE=133`` and ``make REVISION=compact`` with the targets
``mend-final mend-gds`` from the files of commit 20e9250 on bases rebuilt by
their own scripts. Their slack, hold and DRC columns are sign-off's on the
same layouts in run signoff-10. Run mend-trial-1 is an earlier ECO layout of
release 1.2.1 whose repair timed the new gates with the router's own
extraction, made from files that were never committed; its slack is that of
a sign-off run with the slack check alone, and its hold was not kept. Run
signoff-10 is the sign-off of both releases on that build, with inputs equal
from commit 5931a76 to the release, and its slack, hold and DRC columns are
those of release 1.4.1. Runs release-7 and release-8 are the release runs of
1.2.1 and 1.4.1 on the same build (`Releases 1.2.1 and 1.4.1`_). Runs
sustained-1.2.1-1 and sustained-1.4.1-1, the workload runs of both releases
(and the grade's own-rate run) on the RTL and on the ECO netlists, are in
`Sustained runs of release 1.2.1`_ and `Sustained run of release 1.4.1`_.
No ECO run has a placer overflow, since the ECO places its cells without
global placement.

.. _LANES selection: lanes_selection.rst
.. _First placement: first_placement.rst
.. _Trial route: trial_route.rst
.. _Clock trees: clock_tree.rst
.. _First pass: first_pass.rst
.. _Post-route paths: post_route_paths.rst
.. _Clock gating: clock_gating.rst
.. _Scan enable tree: scan_enable.rst
.. _Release 1.0: release.rst
.. _Latency alarm ECO: eco_latency_alarm.rst
.. _Release 1.1: release.rst
.. _133 MHz grade: grade_133.rst
.. _Release 1.2: release.rst
.. _Power recovery: power_recovery.rst
.. _Release 1.3: release.rst
.. _Release 1.4: release.rst
.. _Releases 1.2.1 and 1.4.1: release.rst
.. _Congestion at global routing: congestion.rst
.. _Compact outline: compact_outline.rst

2 Verification runs
===================

The mutant runs of the testbench at two seeds, with the directed cases that a
capture fault called for and every survivor with its reason, are recorded in
`Mutant runs`_.

.. _Mutant runs: mutants.rst

The runs of the clock-gated RTL before layout (gating-function, the bench,
coverage and mutants at seed 1; gating-mutants-2 at seed 2; gating-fourstate;
gating-synth, synthesis and equivalence of its netlist) are recorded in
`Clock gating`_. Runs ir-pins and ir-sources, the static drop of the
signoff-2 layout fed over the pin shapes and at the crossings of the chip's
grid, are recorded in `IR drop`_. Runs fill-0 and fill-1, the kit's density
rules on the GDS of signoff-2 before and after the fill, and fill-density,
sign-off's DRC and LVS with the density rules on the filled GDS, are recorded
in `Density fill`_. The workload run of signoff-4 with its sweeps, latency and
activity is in `Sustained run`_, generated by ``make sustained``, and the
worst reduction-tree and broadcast paths of the signoff-4 layout with its
parasitics are in `Post-route paths`_, generated by ``make paths``.

The grade's sustained runs (sustained-133-1: the locked workload and the run
at the grade's own symbol rate, with power at 7.5 ns) are in
`Sustained runs of the grade`_, generated by ``make sustained-133``, and the
worst paths of its twelve groups on the layout of signoff-7 are in
`Post-route paths of the grade`_, generated by ``make GRADE=133 paths``.

Release 1.3's sustained run (sustained-lp-1, beside sustained-1.1, the same
checks with release 1.1's configuration on its final layout) is in
`Sustained run of release 1.3`_, generated by ``make REVISION=lp sustained``,
and the worst paths of its fifteen groups on the layout of record-1.3 are in
`Post-route paths of release 1.3`_, generated by ``make REVISION=lp paths``.
Its fill measurement (``make REVISION=lp fill-effect`` on the layouts of
lp-2 and lp-3), its mutant runs at seeds 1 and 2 on the patched RTL, and the
23 faulted copies of that RTL that each assertion was seen to fail on are
recorded in `Power recovery`_.

Release 1.4's sustained run (sustained-compact-1, beside sustained-lp-1) is in
`Sustained run of release 1.4`_, generated by ``make REVISION=compact
sustained``, and the worst paths of its fifteen groups on the layout of
record-1.4 are in `Post-route paths of release 1.4`_, generated by ``make
REVISION=compact paths``. Its fill measurement (fill-1.4, ``make
REVISION=compact fill-effect`` on the final layout of compact-2) and the
reach of the tap store's pins on the placements of compact-2 and island-1
(``make REVISION=compact macro-reach``) are recorded in `Compact outline`_.

.. _Sweep timer ECO: eco_sweep_max.rst
.. _Sustained runs of release 1.2.1: sustained_run_1.2.1.rst
.. _Sustained run of release 1.4.1: sustained_run_1.4.1.rst
.. _Sustained run of release 1.4: sustained_run_compact.rst
.. _Post-route paths of release 1.4: post_route_paths_compact.rst
.. _Sustained run of release 1.3: sustained_run_lp.rst
.. _Post-route paths of release 1.3: post_route_paths_lp.rst
.. _Sustained runs of the grade: sustained_run_133.rst
.. _Post-route paths of the grade: post_route_paths_133.rst
.. _IR drop: ir_drop.rst
.. _Density fill: density_fill.rst
.. _Sustained run: sustained_run.rst
