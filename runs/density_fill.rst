.. ----------------------------------------------------------------------------
.. density_fill.rst   Fill of the block to the kit's density rules
.. ----------------------------------------------------------------------------

=================================
Fill to the Kit's Density Rules
=================================

1 Cause
=======

The density probe of the first whole run (`First pass`_, section 4) failed
ten of the kit's density rules. The final stage filled Metal1 to TopMetal1 in
the database with the platform's fill rules, which place 2 x 5 um shapes
1.2 um apart and 1.0 um from every other shape. Between the 0.44 um rails of
the 3.78 um rows that leaves no room on Metal1, and Activ had no fill at all.
The chip's fill does not enter a hardened block whose abstract covers its
area, so the block must be delivered filled.

Run fill-0 is the kit's density deck alone (``run_drc.py --density_only``,
four threads, 9 minutes) on the GDS that the flow built before this change.
It failed the same ten rules with the same markers as the probe, and gave the
densities listed in section 3, with Metal2 to Metal5 between 26% and 34%.

2 Fill
======

The final stage no longer fills the database. ``flow/fill.py`` draws the fill
into the merged GDS instead, as a step of ``make gds``, where the real shapes
of the cells and the SRAMs set its keep-outs. Its sizes and spaces are given
in the *CIR Tracker Specification*, section 8.6. Each layer is filled in tiles
of 250 um with the largest rectangle first, and the smaller ones go into the
space that remains. Each rectangle is placed with a footprint of half the
fill space around it, so that no two fill shapes come closer than that space,
also across tiles. The fill is placed in steps of the 5 nm grid.

Activ fill lies only outside the cell outlines and the SRAMs. Decap cells in
place of the fill cells were considered as a second source of Activ. The rows
hold 98,511 fill cells over 1.15 mm2 (45.6% of the die), which carry 0.42 mm2
of Activ (16.5% of the die). Measured on the cells' layout, the 8-site and
4-site fill cells are 37% and 34% Activ, against 50% and 49% for the decap
cells, so the swap would add about 5.9 points. Decap cells must be placed
before detailed routing to stay clean of rule M1.b, though, which means a new
route of the whole block, new timing and more leakage. The fill outside the
cells adds 4.88 points without a change to the database, and the fill cells
stay.

The fill step printed the following.

::

    fill: Activ         9960 shapes,  4.88% of the die,   3.7 s
    fill: Metal1       90228 shapes, 24.78% of the die,  54.3 s
    fill: Metal2      102281 shapes, 28.53% of the die,  66.6 s
    fill: Metal3       92289 shapes, 26.63% of the die,  29.5 s
    fill: Metal4      108157 shapes, 30.83% of the die,  15.3 s
    fill: Metal5      132061 shapes, 38.20% of the die,  13.9 s
    fill: TopMetal1    18145 shapes, 35.30% of the die,  10.6 s

3 Result
========

Run fill-1 is the same density deck on the filled GDS (two threads, 21
minutes). The global densities before and after are listed below.

==========  =======  =======  =======  =======
Layer       Minimum  Maximum  fill-0   fill-1
==========  =======  =======  =======  =======
Activ       35%      55%      31.37%   36.25%
GatPoly     15%               24.10%   24.10%
Metal1      35%      60%      25.23%   48.46%
Metal2      35%      60%      26.12%   41.46%
Metal3      35%      60%      29.70%   41.75%
Metal4      35%      60%      29.83%   45.64%
Metal5      35%      60%      33.89%   50.53%
TopMetal1   25%      70%      37.09%   44.01%
TopMetal2   25%      70%      0.00%    0.00%
==========  =======  =======  =======  =======

The markers of both runs are listed below. Run fill-1 found none in the
800 um windows, where the bounds are 25% to 65% for Activ and 25% to 75% for
Metal1 to Metal5.

==========  ==========================================  ======  ======
Rule        Requirement                                 fill-0  fill-1
==========  ==========================================  ======  ======
AFil.g      Global Activ density at least 35%           1       0
M1.j        Global Metal1 density at least 35%          1       0
M2.j        Global Metal2 density at least 35%          1       0
M3.j        Global Metal3 density at least 35%          1       0
M4.j        Global Metal4 density at least 35%          1       0
M5.j        Global Metal5 density at least 35%          1       0
M1Fil.h     Metal1 and fill, 25% in any 800 um window   9       0
M2Fil.h     Metal2 and fill, 25% in any 800 um window   13      0
M3Fil.h     Metal3 and fill, 25% in any 800 um window   2       0
TM2.c       Global TopMetal2 density at least 25%       1       1
==========  ==========================================  ======  ======

TopMetal2 belongs to the chip grid, so TM2.c stays open for the block. The
density rules now run in the sign-off configuration
``signoff/cir_tracker_density.toml``, which includes the block's own
configuration and adds ``[decks] density = true``. Its one pending row is
TM2.c, and ``make signoff`` passes that run only when it ends SIGNOFF OPEN
with that row as its one open item.

4 DRC and LVS
=============

Run fill-density is ``signoff run --only drc,lvs -j 4`` on a copy of the
density configuration whose files point at the filled build, so its name and
pending row are those of ``signoff/cir_tracker_density.toml``. It took
34 minutes, with the main, extra and density rules, and ended as follows.

::

    PASS  lvs          13 of 13 items passed, 1285 s
    OPEN  drc          3 of 4 items passed, 2034 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
              at (1000.56, 631.26) in cir_tracker [open: TopMetal2 belongs to the chip grid, ...]
    SIGNOFF PARTIAL cir_tracker_density (not signed off): 1 passed; open: drc; ...

The GDS held to the database with the fill cell in the top cell (no shape of
the database missing, no cell different), and the deck found no marker but
TM2.c, so none of the fill's spacing, width and grid rules was broken. LVS
compared 131,317 instances, 33,241 nets and 359 ports with no open, short or
port fault. The seven SRAMs were black boxes in both checks, as before.

The shell lines with which ``make signoff`` judges the density run were run
alone on this log, which they failed for its PARTIAL verdict, and on a copy
whose verdict reads OPEN, which they passed. On made-up logs they also failed
a second open item, a FAIL verdict and a PASS verdict.

5 Not run
=========

No whole sign-off run of either configuration was made on the filled layout.
The density configuration has no figures in ``runs/signoff.csv`` yet, so its
first whole run must be ``make RECORD=1 signoff``.

Neither extraction nor the router's check sees the fill, since it is in the
GDS alone, so timing with the fill was not analyzed. The fill keeps 0.6 um
from every wire on Metal2 to Metal5, nearly three times their minimum space.
Without the database fill the final stage's own extraction moved the worst
setup slack at the slow corner from +1.128 to +1.126 ns and the worst hold
slack at the fast corner from +0.047 to +0.049 ns. The sign-off timing checks
were not run on the new DEF.

.. _First pass: first_pass.rst
