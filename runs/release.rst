.. ----------------------------------------------------------------------------
.. release.rst   Release runs and sign-off excerpts
.. ----------------------------------------------------------------------------

========
Releases
========

Each release is named by the commit that it was released at, and that
commit's message names the release. No tag is kept in the repository.

=======  ==================  ====================================================
Release  Commit              Runs
=======  ==================  ====================================================
1.0      b0172b9             signoff-4 and release-1 at 62903a0, signoff-5 and
                             release-2 at bb87578 (sections 1 to 5)
1.1      b61a5a8             signoff-6 and release-3 at 0f1327c (section 6)
1.2      9e1b514             signoff-7 and release-4 at 8cc2921 (section 7)
1.3      c4e36c3             signoff-8 and release-5 at ef96c0b (section 8)
1.4      22f7822             signoff-9 and release-6 at b315e8f (section 9)
1.2.1    f85ae49             signoff-10 and release-7 (section 10)
1.4.1    f85ae49             signoff-10 and release-8 (section 10)
=======  ==================  ====================================================

The message of b0172b9 does not name release 1.0. It was marked by a tag,
which did not reach the repository, and this table names it in its place.
Release 1.1 is commit b61a5a8, whose message begins with "Release 1.1". The
commit after it enters that name here and in the README, and changes nothing
else. Releases 1.2 and 1.3 are named in the same way. The message of commit
46c94cd, which added the sources and flow of release 1.3, also begins with
"Release 1.3"; the release itself is c4e36c3. Release 1.4 is commit
22f7822, whose message begins with "Release 1.4"; the commit after it enters that
name here and in the README. Releases 1.2.1 and 1.4.1 share commit f85ae49,
whose message begins with "Release 1.2.1 and 1.4.1", and are named in the
same way.

1 Runs
======

Release 1.0 is the layout of the clock-gated RTL with the scan_en tree, the
feed points at the chip grid and the fill of the merged GDS. It was signed
off by two runs in a clean checkout of commit 62903a0, placed beside the
locked limits so that the lock check compares them, with an empty build
folder and an empty HOME.

* Run signoff-4 is ``make -j2 THREADS=8 signoff``. It rebuilt the level from
  the RTL to the filled GDS and the hand-off views, ran both sign-off
  configurations at once and then the project's own checks. The target took
  38 minutes, of which the density configuration's DRC took 28.
* Run release-1 is ``signoff run signoff/cir_tracker.toml --release`` on the
  same build, started once the views stood, on three threads.

The final DEF of signoff-4 is the same file as that of signoff-3 (commit
4f7f580, in the project's folder), and the abstract and both timing models it
built equal those committed in ``views/``. The commits after 62903a0 change
documents and generated reports only.

Both runs were repeated in a clean checkout of commit bb87578, which holds
this record's first version and the README of the release. Run signoff-5
(``make -j2 THREADS=8 signoff``) and run release-2 (the release run on its
build) gave the same verdicts as signoff-4 and release-1 on a final DEF equal
to theirs. The commit after bb87578, b0172b9, corrects documents only, and
release 1.0 is that commit.

2 Verdicts
==========

The verdicts of the sign-off calls are listed below.

==============  ======================  ==================================================
Run             Configuration           Verdict
==============  ======================  ==================================================
signoff-4       cir_tracker             SIGNOFF PASS, 31 passed, frozen, levels and
                                        faults not applicable
signoff-4       cir_tracker_density     SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
release-1       cir_tracker, release    SIGNOFF PASS, 31 passed, frozen, levels and
                                        faults not applicable
signoff-5       cir_tracker             SIGNOFF PASS, 31 passed
signoff-5       cir_tracker_density     SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
release-2       cir_tracker, release    SIGNOFF PASS, 31 passed
==============  ======================  ==================================================

The main configuration of signoff-4 printed these lines::

    PASS lock 2 of 2 items passed, 0 s
    PASS rebuilt 3 of 3 items passed, 1 s
    PASS bench 13 of 13 items passed, 42 s
    PASS slack 39 of 39 items passed, 128 s
    PASS clocks 16 of 16 items passed, 282 s
    PASS power 4 of 4 items passed, 383 s
    PASS gatesim 18 of 18 items passed, 411 s
    PASS rtl 7 of 7 items passed, 596 s
    PASS ir 2 of 2 items passed, 627 s
    PASS mutants 2 of 2 items passed, 735 s
    PASS lvs 13 of 13 items passed, 741 s
    PASS drc 3 of 3 items passed, 1670 s
    PASS goals 4 of 4 items passed, 0 s
    PASS record 18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker: 31 passed; not applicable: frozen, levels, faults

The density configuration differs only in its DRC, which adds the kit's
density rules::

    OPEN  drc          3 of 4 items passed, 1693 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (1000.56, 631.26) in cir_tracker [open: TopMetal2 belongs to the chip grid,
            which brings its density; the block draws nothing on it]
    SIGNOFF OPEN cir_tracker_density (not signed off): 30 passed; open: drc; ...

A release of over 10,000 cells leaves the kit's extra rules out of DRC, which
the release run noted. The extra rules passed in signoff-4::

    PASS  drc          3 of 3 items passed, 1038 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker: 31 passed; not applicable: frozen, levels, faults

3 Figures
=========

The main figures of signoff-4 are listed below. They equal those of signoff-3
and of release-1, and ``runs/signoff.csv`` holds them.

==============================  ===================================
Figure                          Value
==============================  ===================================
Setup, worst                    +1.164 ns (func, slow)
Hold, worst                     +0.049 ns (func, fast)
Cells synthesized, placed       26,299, 31,634 without fill
Utilization                     46.6%
Die area                        2,526,454 um2
Wire length                     1.857 m
Power, workload, typical        29.409 mW
IR drop, VDD and VSS            0.077%, 0.081%
Skew, port registers, slew      0.085 ns, 0.031 ns, 64 ps
Sweep, latency, missed          837, 8,502, 0
Coverage, lines and branches    100%, 99.0%
Mutants, all and control        26 of 30, 19 of 20
==============================  ===================================

4 Project checks
================

``make signoff`` then ran the project's own checks on the rebuilt layout, and
each passed: the feed-point fragment and the pass-through pin table equal
those regenerated from the layout, the views agree with the layout and with
sign-off's port slacks, the floorplan and scan targets hold, every chain
shifts 719 bits at 40 ns with no wrong or unknown bit, and the four-state
runs end with no control output unknown. In the same checkout the planted
faults of the view check, the path report and the sustained record were each
rejected (``make check-views-fails``, ``make paths-fails``, ``make
sustained-fails``), and ``make paths`` and ``make sustained`` wrote the
post-route report and the sustained-run record from signoff-4's output.

5 Not run
=========

The density configuration was not run with ``--release``. Nothing in the
sign-off covers the timing effect of the GDS fill, which neither extraction
nor the router's check sees, or the resistance of the chip's TopMetal2 straps
behind the feed points.

6 Release 1.1
=============

Release 1.1 is the latency alarm made by the ECO on the 1.0 database
(`Latency alarm ECO`_), with hand-off views of both releases from the
router's extraction with sign-off's rules. It was signed off by two runs in a
clean checkout of commit 0f1327c, placed beside the locked limits, with an
empty build folder and an empty HOME.

* Run signoff-6 is ``make -j2 THREADS=8 signoff``. It rebuilt release 1.0 from
  the RTL to its filled GDS and views, then release 1.1 by the ECO on that
  database, ran the four sign-off configurations (the two main runs side by
  side, then the two density runs) and the project's own checks on both
  layouts. The target took 69 minutes.
* Run release-3 is ``signoff run signoff/cir_tracker_eco.toml --release`` on
  the same build, on six threads beside the density runs.

The final DEFs of both releases in signoff-6 are the same files as those of
runs eco-1 and record-1.1 in the project's folder, and the LEF and Liberty
views that it built equal those committed in ``views/1.0`` and ``views/1.1``.
The commits after 0f1327c change documents and run records only.

The verdicts of the sign-off calls are listed below.

==============  ==========================  ==================================================
Run             Configuration               Verdict
==============  ==========================  ==================================================
signoff-6       cir_tracker                 SIGNOFF PASS, 31 passed, frozen, levels and
                                            faults not applicable
signoff-6       cir_tracker_density         SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
signoff-6       cir_tracker_eco             SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
signoff-6       cir_tracker_eco_density     SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
release-3       cir_tracker_eco, release    SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
==============  ==========================  ==================================================

The ECO configuration of signoff-6 printed these lines, among others::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  frozen       6 of 6 items passed, 224 s
            note: placement: frozen.except allows 138 changes
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker_eco: 32 passed; not applicable: levels, faults

The main figures of both releases in signoff-6 are listed below, and
``runs/signoff.csv`` holds them.

==============================  ===================  ===================
Figure                          Release 1.0          Release 1.1
==============================  ===================  ===================
Setup, worst (func, slow)       +1.164 ns            +1.164 ns
Hold, worst (func, fast)        +0.049 ns            +0.054 ns
Cells synthesized, placed       26,299, 31,634       26,372, 31,882
Power, workload, typical        29.409 mW            29.439 mW
IR drop, VDD and VSS            0.918, 0.968 mV      0.917, 0.969 mV
Cells added, removed, moved     n/a                  386, 138, 0
Nets rerouted                   n/a                  827
Sweep, latency, missed          837, 8,502, 0        837, 8,502, 0
Coverage, lines and branches    100%, 99.0%          100%, 99.0%
Mutants, all and control        26 of 30, 19 of 20   26 of 30, 19 of 20
==============================  ===================  ===================

``make signoff`` then ran the project's own checks on each release's layout,
and each passed: the feed-point fragment equals the one regenerated from each
final DEF, the pass-through pin table equals each built abstract, the views of
each release agree with its layout and with its sign-off run's port slacks
within 0.087 ns both ways, the floorplan and scan targets hold (chains of up
to 655 and 70 in 1.0, 657 and 97 in 1.1), every chain of both netlists shifts
at 40 ns with no wrong or unknown bit, the four-state runs of both RTL copies
end with no control output unknown, and the ECO's frozen table equals the one
that its cone patch gives. The planted faults of the view check were rejected
for both releases in the same checkout (``make check-views-fails-1.0
check-views-fails-1.1``).

The release run left the kit's extra rules out of DRC, as for any release of
over 10,000 cells::

    PASS  drc          3 of 3 items passed, 925 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS cir_tracker_eco: 32 passed; not applicable: levels, faults

The density configurations were not run with ``--release``. The post-route
path report and the sustained-run record were not renewed for release 1.1,
whose change does not touch the tree, the broadcast or the schedule.

7 Release 1.2
=============

Release 1.2 is the 133 MHz speed grade of the 1.1 RTL, built by the flow with
``GRADE=133`` beside the 115 MHz grade (`133 MHz grade`_). It was signed off
by two runs in a clean checkout of commit 8cc2921, placed beside the locked
limits, with an empty build folder and an empty HOME.

* Run signoff-7 is ``make -j3 THREADS=8 signoff``. It rebuilt release 1.0
  from the RTL, release 1.1 by the ECO on that database and the grade from the
  1.1 sources, each to its filled GDS and views, ran the six sign-off
  configurations (the three main runs side by side, then the three density
  runs) and the project's own checks on all three layouts. The target took
  82 minutes.
* Run release-4 is ``signoff run signoff/cir_tracker_133.toml --release`` on
  the same build.

The final DEFs of all three releases in signoff-7 are the same files as
those of runs signoff-6 (1.0 and 1.1) and g133-2 (the grade), and the LEF and
Liberty views that it built equal those committed in ``views/``. A first
attempt of the same run at commit c4750de was stopped after its layouts: the
make call that builds the grade inherited an empty skew plan from the parent
make, and the grade's clock tree stage then ended at -0.018 ns, as in run
g133-1. Commit 8cc2921, at which both runs were made, sets the plan
outright. The commits after it change documents and generated run records
only. The post-route path report of the grade
(``runs/post_route_paths_133.rst``) and its sustained record
(``runs/sustained_run_133.rst``, run sustained-133-1) were generated in the
same checkout on the layout and parasitics of signoff-7.

The verdicts of the sign-off calls are listed below.

==============  ==========================  ==================================================
Run             Configuration               Verdict
==============  ==========================  ==================================================
signoff-7       cir_tracker                 SIGNOFF PASS, 31 passed, frozen, levels and
                                            faults not applicable
signoff-7       cir_tracker_density         SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
signoff-7       cir_tracker_eco             SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
signoff-7       cir_tracker_eco_density     SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
signoff-7       cir_tracker_133             SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
signoff-7       cir_tracker_133_density     SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
release-4       cir_tracker_133, release    SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
==============  ==========================  ==================================================

The grade's configuration in signoff-7 printed these lines, among others::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 168 s
    PASS  frozen       4 of 4 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 915 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker_133: 32 passed; not applicable: levels, faults

The main figures of the grade in signoff-7 are listed below beside release
1.1's, and ``runs/signoff.csv`` holds them.

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.2
==============================  ===================  ===================
Clock periods, clk and aclk     8.695, 17.39 ns      7.5, 15.0 ns
Setup, worst (func, slow)       +1.164 ns            +0.141 ns
Hold, worst (func, fast)        +0.054 ns            +0.047 ns
Cells, buffers and ties aside   25,386               25,820
Power, workload, typical        29.439 mW            34.162 mW
IR drop, VDD and VSS            0.917, 0.969 mV      1.06, 0.70 mV
Sweep, latency, missed          837, 8,502, 0        837, 8,502, 0
Coverage, lines and branches    100%, 99.0%          100%, 99.0%
Mutants, all and control        26 of 30, 19 of 20   26 of 30, 19 of 20
==============================  ===================  ===================

``make signoff`` then ran the project's own checks on each release's layout,
and each passed: for the grade, the feed-point fragment equals the one
regenerated from its final DEF, its pass-through pin table equals 1.1's, its
views agree with its layout and with its sign-off run's port slacks within
0.087 ns below and 0.045 ns above, the floorplan and scan targets hold, and
every chain of its netlist shifts at 40 ns with no wrong or unknown bit. The
grade's RTL is 1.1's, whose four-state runs are among release 1.1's checks.

The release run left the kit's extra rules out of DRC, as for any release of
over 10,000 cells::

    PASS  drc          3 of 3 items passed, 1221 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS cir_tracker_133: 32 passed; not applicable: levels, faults

The grade's second bench (the own-rate workload and two LATENCY_MAX clears)
is not part of the release run, and the density configurations were not run
with ``--release``.

8 Release 1.3
=============

Release 1.3 is the low-power revision of the 115 MHz block, built by the flow
with ``REVISION=lp`` from the 1.1 sources and ``lp/rtl.patch`` (`Power
recovery`_). It was signed off by two runs in a clean checkout of commit
ef96c0b, placed beside the locked limits, with an empty build folder and an
empty HOME.

* Run signoff-8 is ``make -j4 THREADS=8 signoff``. It rebuilt release 1.0 from
  the RTL, release 1.1 by the ECO on that database, and releases 1.2 and 1.3
  from the 1.1 sources, each to its filled GDS and views, ran the eight
  sign-off configurations (the four main runs side by side, each density run
  after its release's main run) and the project's own checks on all four
  layouts. The target took 101 minutes.
* Run release-5 is ``signoff run signoff/cir_tracker_lp.toml --release`` on
  the same build.

The final DEFs of all four releases in signoff-8 are the same files as those
of runs signoff-7 (1.0, 1.1 and 1.2) and lp-2 (1.3), and the LEF and Liberty
views that it built equal those committed in ``views/``. The commits after
ef96c0b change documents and generated run records only.

The verdicts of the sign-off calls are listed below.

==============  ==========================  ==================================================
Run             Configuration               Verdict
==============  ==========================  ==================================================
signoff-8       cir_tracker                 SIGNOFF PASS, 31 passed, frozen, levels and
                                            faults not applicable
signoff-8       cir_tracker_density         SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
signoff-8       cir_tracker_eco             SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
signoff-8       cir_tracker_eco_density     SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
signoff-8       cir_tracker_133             SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
signoff-8       cir_tracker_133_density     SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
signoff-8       cir_tracker_lp              SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
signoff-8       cir_tracker_lp_density      SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
release-5       cir_tracker_lp, release     SIGNOFF PASS, 32 passed, levels and faults not
                                            applicable
==============  ==========================  ==================================================

The configuration of release 1.3 in signoff-8 printed these lines, among
others::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  frozen       4 of 4 items passed, 397 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  drc          3 of 3 items passed, 2513 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker_lp: 32 passed; not applicable: levels, faults

The main figures of release 1.3 in signoff-8 are listed below beside release
1.1's, and ``runs/signoff.csv`` holds them.

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.3
==============================  ===================  ===================
Setup, worst (func, slow)       +1.164 ns            +1.114 ns
Hold, worst (func, fast)        +0.054 ns            +0.055 ns
Cells, buffers and ties aside   25,386               25,933
Cells placed                    31,882               32,261
Power, workload, typical        29.439 mW            26.131 mW
Energy of the workload          20,716 nJ            18,388 nJ
IR drop, VDD and VSS            0.917, 0.969 mV      1.02, 0.71 mV
Sweep, latency, missed          837, 8,502, 0        837, 8,502, 0
Coverage, lines and branches    100%, 99.0%          100%, 99.1%
Mutants, all and control        26 of 30, 19 of 20   27 of 30, 19 of 20
==============================  ===================  ===================

``make signoff`` then ran the project's own checks on each release's layout,
and each passed. For release 1.3, the feed-point fragment equals the one
regenerated from its final DEF, its pass-through pin table equals the one of
the 1.1 abstract, its views agree with its layout and with its sign-off run's
port slacks within 0.087 ns below and 0.055 ns above, the floorplan and scan
targets hold (4,704 of 4,704 flip-flops on a chain), every chain of its
netlist shifts at 40 ns with no wrong or unknown bit, and the four-state runs
of its RTL passed (515 checks and the review run).

The release run left the kit's extra rules out of DRC, as for any release of
over 10,000 cells::

    PASS  drc          3 of 3 items passed, 1704 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS cir_tracker_lp: 32 passed; not applicable: levels, faults

The extra bench of release 1.3 (the 133 MHz grade's ``latency_max_clears``
run) is not part of the release run, and the density configurations were not
run with ``--release``. The run used a swap file that was added to the
machine while the four main configurations ran side by side, because they
left less than 4 GB of memory free.

9 Release 1.4
=============

Release 1.4 is release 1.3 in a compact outline, built by the flow with
``REVISION=compact`` from the 1.3 sources (`Compact outline`_). It was signed
off by two runs in a clean checkout of commit b315e8f, placed beside the
locked limits, with an empty build folder and an empty HOME, on this 48 GB
machine with no swap.

* Run signoff-9 is ``make -j4 THREADS=8 signoff``. It rebuilt release 1.0
  from the RTL, release 1.1 by the ECO on that database, releases 1.2 and 1.3
  from the 1.1 sources and release 1.4 from the 1.3 sources, each to its
  filled GDS and views, ran the ten sign-off configurations, at most two at a
  time (``SIGNOFF_SLOTS`` at eight threads), and the project's own checks on
  all five layouts. The target took 165 minutes, and
  the processes under it peaked at 22.9 GiB (``scripts/peak_memory.py``
  around ``make``, sampled every 5 s).
* Run release-6 is ``signoff run signoff/cir_tracker_compact.toml --release``
  on the same build, which took a slot of signoff-9's while it ran.

The final DEFs of all five releases in signoff-9 are the same files as those
of runs signoff-8 (1.0, 1.1, 1.2 and 1.3) and compact-2 (1.4), and the LEF
and Liberty views that it built equal those committed in ``views/``. Release
1.4's GDS carries the dense fill of Metal2 and Metal3 (commit 2cee542). The
commits after b315e8f change documents and run records only.

The verdicts of the sign-off calls are listed below.

==============  ==============================  ==================================================
Run             Configuration                   Verdict
==============  ==============================  ==================================================
signoff-9       cir_tracker                     SIGNOFF PASS, 31 passed, frozen, levels, faults
                                                not applicable
signoff-9       cir_tracker_density             SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
signoff-9       cir_tracker_eco                 SIGNOFF PASS, 32 passed, levels and faults not
                                                applicable
signoff-9       cir_tracker_eco_density         SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
signoff-9       cir_tracker_133                 SIGNOFF PASS, 32 passed, levels and faults not
                                                applicable
signoff-9       cir_tracker_133_density         SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
signoff-9       cir_tracker_lp                  SIGNOFF PASS, 32 passed, levels and faults not
                                                applicable
signoff-9       cir_tracker_lp_density          SIGNOFF OPEN, 31 passed, drc open on TM2.c alone
signoff-9       cir_tracker_compact             SIGNOFF PASS, 31 passed, frozen, levels, faults
                                                not applicable
signoff-9       cir_tracker_compact_density     SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
release-6       cir_tracker_compact, release    SIGNOFF PASS, 31 passed, frozen, levels, faults
                                                not applicable
==============  ==============================  ==================================================

The configuration of release 1.4 in signoff-9 printed these lines, among
others::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  bench        16 of 16 items passed, 161 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  ir           2 of 2 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cir_tracker_compact: 31 passed; not applicable: frozen, levels, faults

The main figures of release 1.4 in signoff-9 are listed below beside release
1.3's, and ``runs/signoff.csv`` holds them.

==============================  ===================  ===================
Figure                          Release 1.3          Release 1.4
==============================  ===================  ===================
Die                             2,526,454 um2        1,997,616 um2
Utilization, final              46.9%                59.6%
Setup, worst (func, slow)       +1.114 ns            +1.233 ns
Hold, worst (func, fast)        +0.055 ns            +0.073 ns
Cells, buffers and ties aside   25,933               25,933
Cells placed                    32,261               32,167
Wire length                     1,829,472 um         1,800,450 um
Power, workload, typical        26.131 mW            26.128 mW
Energy of the workload          18,388 nJ            18,385 nJ
IR drop, VDD and VSS            1.02, 0.71 mV        0.62, 0.62 mV
Sweep, latency, missed          837, 8,502, 0        837, 8,502, 0
Coverage, lines and branches    100%, 99.1%          100%, 99.1%
Mutants, all and control        27 of 30, 19 of 20   27 of 30, 19 of 20
==============================  ===================  ===================

``make signoff`` then ran the project's own checks on each release's layout,
and each passed. For release 1.4, the feed-point fragment equals the one
regenerated from its final DEF (412 VDD and 331 VSS points), every edge of
its abstract keeps 1.3's pin order and the pass-through keeps its bit order,
its views agree with its layout and with its sign-off run's port slacks
within 0.087 ns below and 0.055 ns above, the floorplan check passed at 58.3%
of the core (plan 58% within 4) with channels of 40.00 um and no cell within
the tap store's 20 um pin-edge keep-out, 4,704 of 4,704 flip-flops are on a
chain, every chain of its netlist shifts with no wrong or unknown bit (seven
of 658 or 659 on ``clk`` and one of 97 on ``aclk``), and the four-state runs
of its RTL passed (515 checks and the review run).

The release run left the kit's extra rules out of DRC, as for any release of
over 10,000 cells::

    PASS  drc          3 of 3 items passed, 539 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS cir_tracker_compact: 31 passed; not applicable: frozen, levels, faults

The extra bench of release 1.4 (the 133 MHz grade's ``latency_max_clears``
run) is not part of the release run, and the density configurations were not
run with ``--release``.

10 Releases 1.2.1 and 1.4.1
===========================

Releases 1.2.1 and 1.4.1 are the ECOs of the saturating sweep timer on the
routed databases of releases 1.2 and 1.4 (`Sweep timer ECO`_). The machine
had been replaced, so the build folder started empty. Releases 1.2 and 1.4
were rebuilt by their own scripts at eight threads, from the sources of
commit 7495934, and the ECOs then ran on them (runs mend-1.2.1 and
mend-1.4.1). The sign-off runs read that build. Their inputs are those of
commit 5931a76, and the commits after it up to the release change
documents, run records, CI and the sustained-run generator's header only.

* Run signoff-10 is the sign-off of both releases. ``make RELEASES="1.2.1
  1.4.1" RECORD=1 THREADS=8 -j4 signoff`` built both releases' inputs and
  ran the main configuration of release 1.2.1. It was then stopped, so that
  the remaining runs could go side by side at four threads: the density
  configuration of 1.2.1 by ``signoff run ... --record``, and ``make
  RELEASES=1.4.1 RECORD=1 THREADS=4 -j2 signoff`` for release 1.4.1's two
  configurations and its project checks. The project checks of release
  1.2.1 ran in make calls of their own, as ``make signoff`` runs them.
* Runs release-7 and release-8 are ``signoff run --release`` of the main
  configurations of 1.2.1 and 1.4.1 on the same build, at four threads.

The verdicts of the sign-off calls are listed below.

==============  ===================================  ==============================================
Run             Configuration                        Verdict
==============  ===================================  ==============================================
signoff-10      cir_tracker_133_mend                 SIGNOFF PASS, 31 passed, levels, faults and
                                                     record not applicable
signoff-10      cir_tracker_133_mend_density         SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
signoff-10      cir_tracker_compact_mend             SIGNOFF PASS, 31 passed, levels, faults and
                                                     record not applicable
signoff-10      cir_tracker_compact_mend_density     SIGNOFF OPEN, 30 passed, drc open on TM2.c alone
release-7       cir_tracker_133_mend, release        SIGNOFF PASS, 32 passed, levels and faults not
                                                     applicable
release-8       cir_tracker_compact_mend, release    SIGNOFF PASS, 32 passed, levels and faults not
                                                     applicable
==============  ===================================  ==============================================

The record check is not applicable in a run that writes the record for the
first time, and it compared all 18 items in the release runs. The
configuration of release 1.2.1 in signoff-10 printed these lines, among
others::

    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  bench        16 of 16 items passed, 104 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        39 of 39 items passed, 192 s
    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cir_tracker_133_mend: 31 passed; not applicable: levels, faults, record

Its goals read cells_moved 0 (at most 0), cells_added 51 (at most 55) and
nets_rerouted 136 (at most 250), and its frozen check found no change of
ports, pins, pin order, outline or placement beyond the 45 listed gates.
The configuration of release 1.4.1 printed these lines, among others::

    PASS  rebuilt      3 of 3 items passed, 6 s
    PASS  frozen       6 of 6 items passed, 372 s
    PASS  bench        16 of 16 items passed, 586 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        39 of 39 items passed, 719 s
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  mutants      2 of 2 items passed, 3571 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS cir_tracker_compact_mend: 31 passed; not applicable: levels, faults, record

Its goals read cells_moved 0, cells_added 55 (at most 59) and nets_rerouted
148 (at most 245), and the goals of the compact outline held: die 1,997,616
um2 (at most 2,000,000), power 26.133 mW (at most 26.5) and the sustained
figures 837, 8,502 and 0.

The main figures in signoff-10 are listed below beside those of the bases
in signoff-9, and ``runs/signoff.csv`` holds them.

==============================  ===================  ===================  ===================  ===================
Figure                          Release 1.2          Release 1.2.1        Release 1.4          Release 1.4.1
==============================  ===================  ===================  ===================  ===================
Setup, worst (func, slow)       +0.141 ns            +0.141 ns            +1.233 ns            +1.233 ns
Hold, worst (func, fast)        +0.047 ns            +0.047 ns            +0.073 ns            +0.073 ns
Cells placed                    31,906               31,912               32,167               32,177
Cells at synthesis              26,675               26,737               26,878               27,008
Wire length                     1,819,030 um         1,831,220 um         1,800,450 um         1,805,353 um
Power, workload, typical        34.162 mW            34.182 mW            26.128 mW            26.133 mW
IR drop, VDD and VSS            0.088%, 0.058%       0.088%, 0.058%       0.052%, 0.052%       0.052%, 0.052%
Sweep, latency, missed          837, 8,502, 0        837, 8,502, 0        837, 8,502, 0        837, 8,502, 0
Coverage, lines and branches    100%, 99.0%          100%, 99.0%          100%, 99.1%          100%, 99.1%
Mutants, all and control        26 of 30, 19 of 20   26 of 30, 19 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20
==============================  ===================  ===================  ===================  ===================

``make signoff``'s project checks passed on both layouts. For release 1.2.1
the feed-point fragment of release 1.2 equals the one regenerated from the
ECO's final DEF (456 VDD and 416 VSS points), the pass-through pin table
matches its built abstract, its views agree with its layout and with its
sign-off run's port slacks within 1.2's bounds (0.087 ns below and 0.045 ns
above), the floorplan check passed on its final DEF, 4,681 of 4,681
flip-flops are on a chain and every chain shifts, the frozen table equals
the one the cone patch gives, and the four-state runs of its RTL passed
(515 checks and the review run). For release 1.4.1 the feed-point fragment
of release 1.4 equals the one regenerated from the ECO's final DEF (412 VDD
and 331 VSS points), every edge of its built abstract keeps 1.3's pin order
and the pass-through keeps its bit order, its views agree with its layout and
with its sign-off run's port slacks within 1.4's bounds (0.087 ns below and
0.055 ns above), the floorplan check passed on its final DEF (59.6% of the
core, channels of 40.00 um, no cell in the keep-outs), 4,704 of 4,704
flip-flops are on a chain and every chain shifts, the frozen table equals
the one the cone patch gives, and the four-state runs of its RTL passed.
``make RELEASES=1.4.1 RECORD=1 THREADS=4 -j2 signoff`` ended with "make
signoff: every step ran and passed its own bar".

The release runs left the kit's extra rules out of DRC, as for any release
of over 10,000 cells, and they passed in signoff-10::

    PASS  drc          3 of 3 items passed, 1719 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS cir_tracker_133_mend: 32 passed; not applicable: levels, faults
    PASS  drc          3 of 3 items passed, 1341 s
    SIGNOFF PASS cir_tracker_compact_mend: 32 passed; not applicable: levels, faults

The second benches of both releases (the LATENCY_LIMIT collision runs, with
the 133 MHz grade's own runs for 1.2.1 and its LATENCY_MAX clears for 1.4.1)
are not part of the release runs, and the density configurations were not
run with ``--release``.

.. _Sweep timer ECO: eco_sweep_max.rst
.. _Power recovery: power_recovery.rst
.. _Compact outline: compact_outline.rst
.. _Latency alarm ECO: eco_latency_alarm.rst
.. _133 MHz grade: grade_133.rst
