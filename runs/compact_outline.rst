.. ----------------------------------------------------------------------------
.. compact_outline.rst   Runs of the release 1.4 compact outline
.. ----------------------------------------------------------------------------

===============
Compact Outline
===============

1 Outline
=========

Release 1.4 is release 1.3 in a smaller outline, for a chip floorplan with
less room for the block (*CIR Tracker Specification*, section 14). It is built
from the 1.3 source by the same flow with ``make REVISION=compact`` in
``build/compact``, and its synthesized netlist is identical to that of release
1.3 (same md5, 26,885 cells by synthesis's count). The south row sets the
width. D1, E1 and S1 with their 40 um channels and the tap store T, turned at
the south-east corner, end 1,757.58 um from the west core edge, and at 1.6:1
that width needs 291 rows. The core is 1,760.16 x 1,099.98 um (3,667 sites by
291 rows, 1,936,141 um2), and the die is 1,779.36 x 1,122.66 um (1,997,616
um2) against the project's goal of at most 2,000,000 um2. The specification
derives these figures in its section 14.2.

The placement of run compact-2, the layout of release 1.4, is shown below.
D0, E0 and S0 stand in the north row and D1, E1 and S1 in the south row, as
in release 1.3, and T stands turned at the south-east corner with its pins
facing west into the channel from S1. The pass-through corridor crosses the
middle, and the north pins stand in the gap east of S0.

.. image:: ../doc/images/placed_compact.png
   :width: 100%

The routed layout of the same run is shown below.

.. image:: ../doc/images/routed_compact.png
   :width: 100%

2 Runs
======

The runs of release 1.4 are listed below.

===================  ==============  ======================================================
Run                  Commit          Content
===================  ==============  ======================================================
congestion-1.3       f8de69a-dirty   Global routing of 1.3's clock-tree layout, the baseline
compact-1            f8de69a         First compact layout, synthesis to the GDS
compact-2            5c55f36         Layout with R50 and R51 fixed, the layout of 1.4
island-1             5c55f36         T as an island at the east edge, to global routing
congestion-1.4       5c55f36-dirty   Global routing of compact-2's clock-tree layout
fill-1.4                             Fill effect on compact-2's final layout, dense fill
sustained-compact-1  551bed6-dirty   Workload run and power on compact-2's final netlist
record-1.4           9fa3719         Sign-off of compact-2 with its views, record written
===================  ==============  ======================================================

The commit of run fill-1.4 was not recorded. Its inputs are the final DEF of
compact-2, the GDS with the dense fill of commit 2cee542 (section 8) and the
fill-effect scripts of release 1.3. Run record-1.4 ran with uncommitted
changes to the Makefile, the CI script and the hand-off rules in the working
tree, none of which is an input of the layout.

3 First Layout
==============

Run compact-1 built the first compact layout from commit f8de69a at
``THREADS=8``, from synthesis to the GDS. It placed 30,510 cells with an
estimated setup slack of +1.169 ns, and routed without DRC or antenna
violations (1,808,907 um of wire, 243,154 vias). The final stage's own
extraction gave +1.165 ns setup at the slow corner and +0.045 ns hold at the
fast corner.

The floorplan check, in its later form that takes each macro's pin edge from
its signal pins, was run on compact-1's placement and failed on two items::

    PASS utilization          58.3% of the core in cells and macros, plan 58% within 4
    FAIL macro_channels       narrowest 39.96 um, at least 40
    FAIL macro_keepout        2 cells within 10 um (sides) and 20 um (pin edge) of a macro, u_tap pins west (rebuffer1144 at u_tap, u_tap.u_macro_5676 at u_tap)
    floorplan check: 2 failed

The macro plan put E0 and E1 at 456.6 um, 40 um past D0's width rounded to
416.6 um, but D0 and D1 are 416.64 um wide, so their channels to E0 and E1
were 39.96 um (*CIR Tracker Design Review*, R50). The hard blockage along T's
pin edge spanned only T's own height, while the rows are cut from 10 um west
of T. The corner of the keep-out north of T was therefore neither blocked nor
cut, and a repair inverter and a tie cell of T were placed there (R51).

Commit 5c55f36 moved E0 and E1 to 456.64 um and S0 and S1 to 1,182.13 um, so
the channels are 40.00, 40.00 and 40.03 um and T stays at 1,638.80 um. The
blockage along a pin edge that faces east or west now reaches 10 um beyond
both ends of the edge, clipped to the core, so that it meets the cut rows.

A sign-off run of compact-1's layout, not entered in the run register, failed
the electrical check on one port before it was stopped by the rebuild::

    FAIL  electrical   18 of 19 items passed, 212 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

No change was made for it. In compact-2's layout ``rst_n`` drives a buffer
(``load_slew7690``), as in release 1.3 (``load_slew7146``), and record-1.4's
electrical check passed 19 of 19 items. The rebuild overwrote compact-1's
final DEF, so the cell that ``rst_n`` met there could not be traced.

4 Layout of Release 1.4
=======================

Run compact-2 is the layout of release 1.4, built from commit 5c55f36 at
``THREADS=6`` and again at ``THREADS=8``. Both builds gave the same placed
and final DEFs. The floorplan check passed every item on its placement::

    PASS utilization          58.3% of the core in cells and macros, plan 58% within 4
    PASS macro_channels       narrowest 40.00 um, at least 40
    PASS macro_keepout        0 cells within 10 um (sides) and 20 um (pin edge) of a macro, u_tap pins west
    floorplan check: all passed

The figures of each stage are listed below beside those of compact-1. Slack
is in ns, setup at the slow corner and hold at the fast corner of mode func.
Placement slack is an estimate from the placement with ideal clocks, and the
later stages use each stage's own extraction.

=================================  ===============  ===============
Figure                             compact-1        compact-2
=================================  ===============  ===============
Floorplan check                    2 failed         all passed
Cells at placement                 30,510           30,484
Buffers, ties at placement         3,027, 1,018     2,948, 1,018
Setup at placement (estimate)      +1.169           +1.189
Setup, hold after the clock tree   not recorded     +1.244, +0.025
Setup, hold after routing          +1.165, +0.033   +1.240, +0.041
Setup, hold at the final stage     +1.165, +0.045   +1.240, +0.061
Wire of detailed routes            1,808,907 um     1,800,450 um
Vias                               243,154          242,860
DRC and antenna violations         0, 0             0, 0
=================================  ===============  ===============

The routed repair stage of compact-2 changed nothing, since timing was met in
every scene and the antennas were clean.

5 Tap Store Position
====================

The corner position of T leaves its pins facing a 40 um channel from S1. The
plan was to put T instead at the east edge between the south row and the
corridor, with its pins facing west into the band, if the corner's channel or
its paths to the update unit proved worse at placement. Run island-1 built
that variant from commit 5c55f36 with
``MACRO_PLAN=compact/macro_plan_island.txt``, in a build folder outside the
project's folder and at four threads, through the clock tree and global
routing. T stands there turned (R270), flush with the east core edge, with
its south edge 191.34 um above the core's south edge.

``make REVISION=compact macro-reach`` (``flow/macro_reach.tcl``) measured T's
pins on the placements of compact-2 and island-1, at the slow corner with
ideal clocks and wires estimated from the placement. Its lines for the corner
were::

    macro_reach: u_tap.u_macro pins west, at (1648.40, 11.34) R270
    macro_reach: band of 40 um past the keep-out, 5.7% covered by cells
    macro_reach: 106 signal nets, 11503 um of half-perimeter wire, longest 2600 um
    macro_reach: worst setup slack into the pins 6.908 ns, from the pins 2.447 ns

The two positions are compared below. The band is 40 um wide in front of T's
pin edge, beyond its 20 um keep-out, and the global-route figures are those of
runs congestion-1.4 and island-1.

==============================================  ========================  ========================
Figure                                          Corner (compact-2)        Island (island-1)
==============================================  ========================  ========================
Band in front of T's pins covered by cells      5.7%                      23.3%
T's 106 signal nets, half-perimeter wire        11,503 um                 7,579 um
Longest of them                                 2,600 um                  2,592 um
Worst setup into T's pins (estimate)            +6.908 ns                 +6.986 ns
Worst setup from T's pins (estimate)            +2.447 ns                 +2.584 ns
Cells at placement                              30,484                    30,399
Setup at placement (estimate)                   +1.189 ns                 +1.192 ns
Overflow at global routing                      0                         0
Wire of global routes                           2,408,563 um              2,424,325 um
Vias of global routes                           222,793                   224,025
Usage of global routes, all layers              22.67%                    22.69%
Hottest window                                  62.8%                     58.9%
Tree, broadcast hottest windows                 59.6%, 52.8%              53.4%, 53.5%
Setup at global routing, slow (estimate)        +1.238 ns                 +1.193 ns
Hold at global routing, fast (estimate)         +0.020 ns                 +0.018 ns
==============================================  ========================  ========================

The corner stays. The island shortens T's own wires by 34% and gives its
output paths 0.14 ns more slack, but the paths on both sides of T's pins keep
at least +2.4 ns and are far from critical. The island's pin band is four
times as crowded, because it faces the part of the band where the update unit
sits, and over the whole design its global routes are 0.65% longer with
0.045 ns less setup. Its hottest window is lower (58.9% against 62.8%), with
lane logic at the corridor's east end in place of tree logic, and neither
variant overflows. The corner's channel and its paths to the update unit
therefore did not prove worse than the island's.

The map of island-1 is shown below, drawn as in *Congestion at Global
Routing*, section 4.4.

.. image:: ../doc/images/congestion_island.png
   :width: 100%

6 Congestion
============

Runs congestion-1.3 and congestion-1.4 routed the clock-tree layouts of
release 1.3 and of compact-2 globally, with the layers, derating and options
of the route stage, and accepted overflow so that it could be measured. The
hot spots, the tree and broadcast regions and both maps are in `Congestion at
Global Routing`_. The main figures are compared below.

================================  ================  ================
Figure                            congestion-1.3    congestion-1.4
================================  ================  ================
Capacity, all layers (tracks)     1,469,182         1,086,391
Demand, all layers (tracks)       250,989           246,318
Usage                             17.08%            22.67%
Overflow                          0                 0
Hottest window                    61.1%             62.8%
Tree, hottest window              52.4%             59.6%
Broadcast, hottest window         52.4%             52.8%
Wire of global routes             2,434,626 um      2,408,563 um
================================  ================  ================

The capacity fell by 26% with the die, while the demand fell by only 1.9%.
Neither layout overflows, and the hottest windows of release 1.4 use less than
63% of the tracks left to the nets. The five lie at the corridor's east end,
four of them in tree quadrant 3, whose logic crosses the corridor there. The
map also shows a narrow hot column in the channel between S1 and T, where T's
signal nets leave its pins and turn north, without overflow. No hot spot
needed a fix, and the flow was not changed for congestion.

7 Sign-off
==========

Run record-1.4 is ``signoff run signoff/cir_tracker_compact.toml --record`` on
the layout of compact-2 with its views in ``views/1.4``, at commit 9fa3719. It
printed these lines, among others::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  electrical   19 of 19 items passed, 161 s
    PASS  slack        39 of 39 items passed, 161 s
    PASS  power        4 of 4 items passed, 322 s
    PASS  macros       19 of 19 items passed, 372 s
    PASS  lvs          13 of 13 items passed, 556 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  drc          3 of 3 items passed, 1305 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS cir_tracker_compact: 30 passed; not applicable: frozen, levels, faults, record

The density configuration (``cir_tracker_compact_density``) of the same run
passed every other check and failed DRC on three global density rules::

    FAIL  drc          3 of 6 items passed, 1632 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (889.68, 561.33) in cir_tracker
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (889.68, 561.33) in cir_tracker
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (889.68, 561.33) in cir_tracker [open: TopMetal2 belongs to the chip grid, which brings its density; the block draws nothing on it]
    SIGNOFF FAIL cir_tracker_compact_density (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

TM2.c is the pending row of every density configuration, because TopMetal2
belongs to the chip grid. M2.j and M3.j are new failures, and section 8
gives their cause and the fix.

The worst slack by mode and corner is listed below (ns). Hold is the same in
both modes.

=====  ========  ==========  ==========  ==========
Mode   Check     Slow        Typical     Fast
=====  ========  ==========  ==========  ==========
func   setup     +1.233      +2.705      +3.198
func   hold      +0.232      +0.132      +0.073
shift  setup     +18.293     +20.303     +21.400
shift  hold      +0.232      +0.132      +0.073
=====  ========  ==========  ==========  ==========

The worst setup path is the E1 read (``u_err1.u_macro/A_DOUT[13]`` to
``u_tree.e1_q[13]``), and the worst hold path runs from ``pt_in[34]`` into the
first pass-through stage. The worst hold at an output port is +0.088 ns
(``axi_rdata[31]``). Recovery has +2.969 ns and removal +0.395 ns, against
+1.944 and +0.284 ns in record-1.3. The clock latency at the slow corner is
1.770 ns for ``clk`` and 1.958 ns for ``aclk``, with 0.167 ns of skew,
63.6 ps of clock slew and 0.096 ns of skew at the port registers.

The power goal of at most 26.5 mW passed at 26.128 mW, with 18,385 nJ over the
workload. The power by class is listed below beside record-1.3 (mW).

=====================  ===========  ===========  =======
Class                  record-1.3   record-1.4   Change
=====================  ===========  ===========  =======
Clock network          4.880        4.751        -0.129
Flip-flops             13.931       14.100       +0.169
Logic                  5.532        5.489        -0.043
SRAM macros            1.788        1.788        0.000
Total                  26.131       26.128       -0.003
=====================  ===========  ===========  =======

The flip-flops draw 4.590 mW free and 9.510 mW behind gates. The power
profile script (``flow/power_profile.py``), run on the power check of
sustained-compact-1 (the same 26.128 mW), puts 2.368 mW in the ``clk`` trunk
of 256 cells and 2.334 mW in the branches behind the gates, against 2.459 mW
in 338 cells and 2.367 mW for release 1.3 (run lp-2). The smaller outline
thus took 0.13 mW from the clock network and 0.04 mW from the logic, and the
flip-flops gave 0.17 mW back, so the total is unchanged.

The static IR drop at the typical corner, with 412 VDD and 331 VSS feed
points generated from 1.4's own final DEF, is 0.0515% (0.618 mV, at
``clkbuf_1_0__f_clk``, x = 664.3 um, y = 431.4 um) on VDD and 0.0518%
(0.621 mV, at ``output246``, x = 1,768.8 um, y = 608.8 um) on VSS, against
0.085% and 0.060% in record-1.3. The macros and grid checks, which must find
every supply pin of T connected, passed.

Sign-off counts 26,878 cells in the synthesized netlist, 25,933 cells without
buffers and ties against 62,000, 4,704 registers and 32,167 placed cells. The
cells cover 565,151 um2 and the macros 587,844 um2, which is 59.55% of the
core. The detailed routes are 1,800,450 um long with 242,860 vias, and the
wire capacitance is 244.8 pF at the typical corner. DRC and LVS are clean,
with the SRAM macros as the kit's black boxes. The bench passed its 12 runs,
coverage is 100% of lines and 99.1% of branches, and the mutant check caught
27 of 30 and 19 of 20 in control, with the four survivors that release 1.3
had at seed 1. The rtl equivalence check settles 7 of 15,595 compare points
by random cycles, against 12 in release 1.3.

8 Metal2 and Metal3 Density
===========================

The fill of releases 1.0 to 1.3 keeps 0.6 um to other shapes and between fill
shapes on Metal2 to Metal5 (*CIR Tracker Specification*, section 8.6). The
compact die carries about the same wire as release 1.3 (1.6% less) in 21% less
area, so less room is left between the wires. On compact-2 the fill covered
only 18.58% of the die on Metal2 and 15.58% on Metal3, against 28.29% and
26.08% in release 1.3. Drawn shapes and fill together (datatypes 0 and 22),
measured over the die with a KLayout script on the GDS, came to 34.70% on
Metal2 and 34.66% on Metal3, below the kit's minimum of 35%. Release 1.3's GDS
(the layout of lp-2) gives 41.21% and 41.16% by the same script.

Commit 2cee542 added the option ``--dense`` to the fill (``flow/fill.py``).
The layers that it names are filled at the kit's least fill spacings, 0.42 um
to other shapes (M2Fil.c, M3Fil.c) and 0.42 um between fill shapes (M2Fil.b,
M3Fil.b). The rectangles do not change, and the largest, 4.8 um square, stays
under the kit's maximum fill width of 5 um. The compact revision's settings
in the Makefile pass ``FILL_ARGS = --dense Metal2 Metal3`` to the GDS stage.
Without ``FILL_ARGS``, as in releases 1.0 to 1.3, the fill is drawn exactly as
before. The fill step then printed these lines for the two layers::

    fill: Metal2      104619 shapes, 22.27% of the die,  64.4 s
    fill: Metal3       84507 shapes, 19.49% of the die,  36.7 s

The fill's share of the die and the global density of each metal layer, by the
same KLayout script, are listed below for both fills of compact-2.

==========  ==============  =================  ==============  =================
Layer       Fill, 0.6 um    Density, 0.6 um    Fill, dense     Density, dense
==========  ==============  =================  ==============  =================
Metal1      19.02%          45.95%             19.02%          45.95%
Metal2      18.58%          34.70%             22.27%          38.39%
Metal3      15.58%          34.66%             19.49%          38.57%
Metal4      23.64%          41.90%             23.64%          41.90%
Metal5      29.13%          44.42%             29.13%          44.42%
TopMetal1   33.60%          43.21%             33.60%          43.21%
==========  ==============  =================  ==============  =================

Metal2 and Metal3 now stand 3.4 and 3.6 points above the minimum, and the
other layers are unchanged. The density configuration, run again on the GDS
with the dense fill, ended with its DRC check open on TM2.c alone, with Metal2
at 38.39% and Metal3 at 38.57% of the die (run density-1.4, which ran that
check alone; run signoff-9 runs the whole configuration).

9 Fill Effect
=============

Run fill-1.4 is ``make REVISION=compact fill-effect`` on the final DEF of
compact-2 and its GDS with the dense fill. The fill of the GDS enters a copy
of the final DEF as wires of a ground net, the upper bound of floating fill,
and both DEFs are extracted and timed by group as in release 1.3 (*Power
Recovery*, section 5). It printed::

    capacitance          244.831 pF without fill, 278.745 pF with it (+33.914 pF, +13.85%), nominal

The capacitance rose by 13.85%, against 14.5% in release 1.3. The same
measurement on the GDS with the 0.6 um fill, before the fix of section 8, gave
275.556 pF (+12.55%), so the dense fill on Metal2 and Metal3 adds 3.189 pF.

The worst slack of each group is listed below, setup at the slow corner and
hold at the fast corner (ns). The first column is the setup of release 1.3's
layout (lp-2) in the same measurement, and the change is that of the dense
fill.

==============================  ==========  ======  ===========  ===========  ======  ======  ===========
Group                           Setup, 1.3  Setup   0.6 um fill  Dense fill   Change  Hold    Hold, dense
==============================  ==========  ======  ===========  ===========  ======  ======  ===========
Reduction tree                  +1.250      +1.320  +1.239       +1.227       -0.093  +0.332  +0.337
Lane products to quadrant sums  +1.250      +1.320  +1.239       +1.227       -0.093  +0.363  +0.375
Quadrant sums to root           +1.723      +1.655  +1.509       +1.503       -0.152  +0.463  +0.478
E0 and E1 reads to root         +1.783      +2.210  +2.079       +2.070       -0.140  +0.412  +0.436
Error stage                     +1.836      +1.750  +1.649       +1.645       -0.105  +0.332  +0.337
E0 and E1 reads                 +1.178      +1.233  +1.222       +1.222       -0.011  +2.193  +2.190
E0 and E1 read-port inputs      +5.730      +6.138  +6.052       +6.041       -0.097  +0.158  +0.163
Sample reads                    +1.198      +1.328  +1.298       +1.296       -0.032  +2.169  +2.172
Data broadcast                  +1.806      +1.756  +1.664       +1.652       -0.104  +0.159  +0.160
Control broadcast               +1.114      +1.368  +1.234       +1.225       -0.143  +0.134  +0.132
Clock gate enables              +1.792      +1.975  +1.636       +1.620       -0.355  +0.302  +0.313
Pass-through                    +2.846      +2.798  +2.793       +2.793       -0.005  +0.073  +0.059
Ports                           +1.665      +1.857  +1.857       +1.854       -0.003  +0.073  +0.059
Enables of release 1.3's gates  +3.020      +3.247  +2.866       +2.854       -0.393  +0.304  +0.315
Held lane products              +1.258      +1.326  +1.274       +1.264       -0.062  +0.376  +0.380
==============================  ==========  ======  ===========  ===========  ======  ======  ===========

With the dense fill the layout keeps +1.222 ns of setup (E0 and E1 reads) and
+0.059 ns of hold (pass-through and ports), as with the 0.6 um fill. The
largest loss at one endpoint is 0.466 ns (0.452 ns with the 0.6 um fill), on
the enable of a capture gate
(``u_capture.g_stream[1].g_entry[2].u_gate_entry.u_cell/GATE``), and the
control broadcast loses up to 0.235 ns (0.204 ns). No group's worst path loses
more than 0.016 ns to the denser fill. The setup margin of +1.233 ns stays above
every group's fill effect, so release 1.4 keeps the fill in the GDS only, as
release 1.3 does.

Against release 1.3, the control broadcast gained 0.254 ns and no longer sets
the design. The lane products gained 0.070 ns, the sample reads 0.130 ns, the
clock gate enables 0.183 ns and the ports 0.192 ns. Four groups lost a
little: the quadrant sums to the root 0.068 ns, the error stage 0.086 ns, the
data broadcast 0.050 ns and the pass-through 0.048 ns.

10 Sustained Run and Paths
==========================

Run sustained-compact-1 is ``make REVISION=compact sustained`` at commit
551bed6 with uncommitted changes, and its record is `Sustained run of release
1.4`_. The longest sweep takes 837 cycles, the largest update latency is 8,502
cycles and no update is missed, as in release 1.3 (run sustained-lp-1). Its
power check on the final netlist gave the 26.128 mW of section 7, with the
same activity as sustained-lp-1 (flip-flop toggle rate 0.1207, clock gates
enabled for 21.11% of the cycles).

The worst paths of the fifteen groups on the layout of record-1.4, with its
parasitics, are in `Post-route paths of release 1.4`_, generated by ``make
REVISION=compact paths``. The worst lane product path
(``u_lanes.g_lane[4].u_lane.prod_neg`` to ``u_tree.quad_sum[21]``) has
+1.320 ns over 34 stages and 233 um, and the longest wire of the tree is
``u_tree.quad_sum[69]``, routed over 866 um with 0.031 ns of wire delay.

11 Before and After
===================

Release 1.4 is compared with release 1.3 below. The figures of release 1.3
are those of record-1.3 unless marked, and those of release 1.4 come from the
run named.

====================================  ========================  ========================  ===================
Figure                                Release 1.3               Release 1.4               Run (1.4)
====================================  ========================  ========================  ===================
Core                                  1,981.92 x 1,239.84 um    1,760.16 x 1,099.98 um    record-1.4
Die area                              2,526,454 um2             1,997,616 um2             record-1.4
Utilization, final                    46.9%                     59.6%                     record-1.4
Cells at placement                    30,500                    30,484                    compact-2
Cells placed, sign-off                32,261                    32,167                    record-1.4
Setup, func, slow                     +1.114 ns                 +1.233 ns                 record-1.4
Hold, func, fast                      +0.055 ns                 +0.073 ns                 record-1.4
Wire of detailed routes               1,829,472 um (lp-2)       1,800,450 um              record-1.4
Wire capacitance, typical             240.288 pF (lp-2)         244.831 pF                fill-1.4
Capacitance with fill                 275.065 pF (lp-2)         278.745 pF                fill-1.4
Usage at global routing               17.08%                    22.67%                    congestion-1.4
Hottest window at global routing      61.1%                     62.8%                     congestion-1.4
Power, locked workload                26.131 mW                 26.128 mW                 record-1.4
Static IR drop, VDD and VSS           0.085%, 0.060%            0.0515%, 0.0518%          record-1.4
Setup with fill (grounded)            +1.017 ns (lp-2)          +1.222 ns                 fill-1.4
Hold with fill (grounded)             +0.035 ns (lp-2)          +0.059 ns                 fill-1.4
Longest sweep, largest latency        837, 8,502 cycles         837, 8,502 cycles         sustained-compact-1
Missed updates                        0                         0                         sustained-compact-1
Mutants caught, all and control       27 of 30, 19 of 20        27 of 30, 19 of 20        record-1.4
DRC without density rules, LVS        clean                     clean                     record-1.4
====================================  ========================  ========================  ===================

The die is 21% smaller, and every target that record-1.4's main
configuration checks holds, with more setup and hold margin than in release
1.3. The routed wire is 1.6% shorter, but the wire capacitance is 1.9%
higher, and the power is the same. The density configuration failed on
Metal2 and Metal3 with the fill of releases 1.0 to 1.3, which release 1.4
therefore draws denser on those two layers (section 8).

12 Not Checked
==============

- The island variant was judged at placement and global routing only. It was
  neither detail-routed nor signed off.
- The slacks of ``make macro-reach`` and of both global routes rest on wires
  estimated from the placement or from the global routes, with ideal clocks
  at placement.
- The flip-flop power rose by 0.17 mW against release 1.3 with the same
  activity, and the rise was not analyzed. Neither was the 1.9% rise of the
  wire capacitance on shorter wires.
- The IR drop is static, at the typical corner, with ideal feeds at the
  crossings of the chip grid.
- The fill was measured as grounded metal, its upper bound. The floating fill,
  the Activ fill and crosstalk were not measured.
- The densities of section 8 come from a KLayout script outside the flow. The
  density configuration is the check that binds.
- Record-1.4's main configuration checked the GDS with the 0.6 um fill. Of
  the GDS with the dense fill, which ``make handoff-1.4`` now delivers, this
  record holds only the density configuration's second run (section 8),
  which runs every check of the main configuration and adds the density
  rules.
- The hot column in the channel between S1 and T was seen on the map only and
  not quantified beyond it.
- Compact-1's final DEF was overwritten by the rebuild, so its partial
  sign-off, with the ``port_buffers`` failure on ``rst_n``, cannot be repeated,
  and its cause was not found. The flow was not changed for it.
- Compact-1 and compact-2 were built through the whole flow, so the judgement
  at global routing did not come before their detailed routes. It found
  nothing to fix and changed no layout.
- Sign-off's frozen check does not apply, because the pin positions change
  with the outline. The pin order against release 1.3's view is not covered
  by this record.

.. _Congestion at Global Routing: congestion.rst
.. _Sustained run of release 1.4: sustained_run_compact.rst
.. _Post-route paths of release 1.4: post_route_paths_compact.rst
