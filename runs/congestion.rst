.. ----------------------------------------------------------------------------
.. congestion.rst   Congestion at global routing, releases 1.3 and 1.4
.. ----------------------------------------------------------------------------

============================
Congestion at Global Routing
============================

1 Run
=====

Release 1.4 puts the design of release 1.3 into a smaller outline, and its
congestion is judged against release 1.3 at global routing, before any
detailed route. The baseline below is the clock-tree layout of release 1.3,
routed globally as the route stage starts. The session reads the layer range,
the derating of each layer and the options of the first global route from the
route stage's own script, and it accepts overflow where that stage would stop,
so that overflow can be measured. Nothing is repaired or detail-routed, and
slack is timed on parasitics estimated from the global routes.

The run is described in the table below.

==================  ==========================================================
Item                Value
==================  ==========================================================
Run                 congestion-1.3
Commit              f8de69a-dirty (uncommitted work on release 1.4 and the
                    congestion files; the route, setup, mode and margin
                    scripts and the constraints match f8de69a)
Command             ``make REVISION=lp THREADS=4 congestion``
Database            ``build/lp/cts/cir_tracker.odb``, read as it stands
Scripts             ``flow/congestion.tcl`` and ``flow/congestion_figures.tcl``
                    (router), ``flow/congestion_picture.tcl`` (OpenROAD)
Layers              Metal2 to TopMetal1
Derating            Metal2 65%, Metal3 50%, Metal4, Metal5 and TopMetal1 15%
Route options       50 congestion iterations, overflow accepted
Gcells              7.2 x 7.2 um, 277 x 175
Reports             ``build/lp/congestion/`` (``summary.txt``, ``global_route.log``,
                    ``gcells.txt``, setup and hold reports, DEF and route guides)
Run time            13 s to 15 s in two runs (10 s routing and figures), 4 threads
Peak memory         1.2 GB
==================  ==========================================================

The two runs and a third with 2 threads gave the same figures.

Run congestion-1.4 routes the clock-tree layout of release 1.4 (run compact-2,
*Compact Outline*, section 4) in the same way, with the same layers, derating
and route options. It differs from the run above in the items below.

==================  ==========================================================
Item                Value
==================  ==========================================================
Run                 congestion-1.4
Commit              5c55f36-dirty (uncommitted congestion scripts, identical
                    to those of commit 2fafdf5)
Command             ``make REVISION=compact congestion``, 4 threads
Database            ``build/compact/cts/cir_tracker.odb``, the clock-tree
                    layout of run compact-2, read as it stands
Gcells              7.2 x 7.2 um, 247 x 155
Reports             ``build/compact/congestion/``, with the same files
Global route        1.9 s of wall time, 1,037 MB peak (the router's own line)
==================  ==========================================================

The whole session's run time and peak memory were not recorded for this run.
The same script also routed the clock-tree layout of the tap store's island
variant (run island-1), whose figures are given in *Compact Outline*,
section 5.

2 Overflow and Usage
====================

The global route of release 1.3 ends without overflow on any layer, so the
router wrote no congestion report. Its first pass left 437 tracks of overflow
on 361 gcell edges, and three rounds of rerouting removed them. Release 1.4
also ends without overflow and without a report. Its first pass left 628
tracks on 412 gcell edges, 27 of them short of tracks, and three rounds of
rerouting removed them as well. Capacity and demand count tracks across gcell
edges after the derating.

The usage of each layer is given in the table below.

=========  ==========  ==========  ======  ========  ==========  ==========  ======  ========
Layer      Capacity,   Demand,     Usage,  Overflow  Capacity,   Demand,     Usage,  Overflow
           1.3         1.3         1.3     1.3       1.4         1.4         1.4     1.4
=========  ==========  ==========  ======  ========  ==========  ==========  ======  ========
Metal2        162,634      42,052  25.86%         0     116,533      39,953  34.28%         0
Metal3        298,205      61,853  20.74%         0     216,907      62,682  28.90%         0
Metal4        397,284      71,708  18.05%         0     285,197      67,481  23.66%         0
Metal5        567,878      74,253  13.08%         0     434,688      75,451  17.36%         0
TopMetal1      43,181       1,123   2.60%         0      33,066         751   2.27%         0
Total       1,469,182     250,989  17.08%         0   1,086,391     246,318  22.67%         0
=========  ==========  ==========  ======  ========  ==========  ==========  ======  ========

The capacity fell by 26% with the smaller die. That is close to the 28% by
which the core area outside the macros shrank (1,869,420 to 1,348,297 um2),
since the macros keep their size. The demand fell by only 1.9%, so the usage
rose from 17.08% to 22.67%. Metal2 stays the most used layer, at 34.28%.

3 Wire Length and Timing
========================

The wire length counts the global routes between gcell centers, so it is not
comparable with the length of detailed routes. Slack is in ns, with the
specification's uncertainty and 5% OCV, at the slow corner (slow) and the fast
corner (fast) of mode func, and in mode shift. Hold includes the extra hold
uncertainty of the flow's repairs, as in the reports of the layout stages.

The figures of both releases are listed below.

============================  ============  ============
Figure                        Release 1.3   Release 1.4
============================  ============  ============
Wire length of global routes  2,434,626 um  2,408,563 um
Vias                          222,807       222,793
Setup, slow                   +1.182        +1.238
Hold, slow                    +0.150        +0.142
Setup, fast                   +3.095        +3.197
Hold, fast                    +0.035        +0.020
Setup, shift_slow             +18.642       +18.661
Hold, shift_fast              +0.028        +0.020
============================  ============  ============

The global routes of release 1.4 are 1.1% shorter than those of release 1.3,
with the same number of vias. Setup at the slow corner gained 0.056 ns, and
hold at the fast corner lost 0.015 ns.

Against the estimate from the placement at the end of the clock-tree stage
(that stage's log), the global routes of release 1.3 change the worst slacks
by 0.043 ns at most, as shown below.

==========  ================  ====================  ===============  ===================
Scene       Setup, placement  Setup, global routes  Hold, placement  Hold, global routes
==========  ================  ====================  ===============  ===================
slow        +1.186            +1.182                +0.161           +0.150
fast        +3.079            +3.095                +0.027           +0.035
shift_slow  +18.685           +18.642               +0.147           +0.145
shift_fast  +21.451           +21.429               +0.022           +0.028
==========  ================  ====================  ===============  ===================

Those of release 1.4 change them by 0.041 ns at most, as shown below. The
clock-tree stage's log is that of the rebuild of compact-2 at eight threads,
whose placed cells and nets are the same as in the database that was routed.

==========  ================  ====================  ===============  ===================
Scene       Setup, placement  Setup, global routes  Hold, placement  Hold, global routes
==========  ================  ====================  ===============  ===================
slow        +1.244            +1.238                +0.178           +0.142
fast        +3.183            +3.197                +0.025           +0.020
shift_slow  +18.701           +18.661               +0.183           +0.142
shift_fast  +21.460           +21.445               +0.025           +0.020
==========  ================  ====================  ===============  ===================

4 Hot Spots
===========

4.1 Method
----------

The router counts the tracks that blockages and derating take from a gcell as
used. The session therefore routes a second time with every net left out, and
takes what is left off both usage and capacity, so that each gcell shows the
nets' demand over the tracks left to them. Summed over the block, this demand
is within 0.5% of the table in section 2 on Metal3 to TopMetal1 and 3.2% below
it on Metal2 (40,704 against 42,052 tracks). Hot spots are windows of 4 x 4
gcells (28.8 um), ranked by demand over available tracks on all routing
layers.

Synthesis keeps the unit's name on registers and clock gates alone. Every
other cell is counted with the unit of the nearest register that it feeds,
and cells that feed none, such as clock buffers, count as other. A unit holds
a tile of 4 x 4 gcells where it has two cells or more and at least a quarter
of the tile's cells. Touching tiles form a region, which is kept when it holds
3% of the unit's cells or more, and the box of those cells outlines it.

4.2 Hottest windows
-------------------

The five hottest windows of release 1.3 are listed below, with coordinates in
um from the die origin. Windows 1, 3 and 5 touch the pass-through corridor
(y = 615.9 to 646.2 um), 1 at its north edge and 3 and 5 at its south edge.
Windows 2 and 4 lie in the lanes east of tree quadrant 0.

====  ===============  =============  ======  ======================  =====================================================
Rank  Window x (um)    Window y (um)  Demand  Cells                   Contents
====  ===============  =============  ======  ======================  =====================================================
1     1,382.4-1,411.2  648.0-676.8    61.1%   capture 95%             Sample memory addresses of capture, between S0 and S1
2     1,404.0-1,432.8  482.4-511.2    54.8%   lanes 100%              Lane logic at the products of lanes 1 and 2
3     741.6-770.4      590.4-619.2    52.4%   tree 89%, broadcast 7%  Tree logic beside the root
4     1,375.2-1,404.0  468.0-496.8    51.0%   lanes 100%              Lane logic beside window 2
5     460.8-489.6      590.4-619.2    50.0%   lanes 94%               Lane logic at the registers of lane 15
====  ===============  =============  ======  ======================  =====================================================

The five hottest windows of release 1.4 are listed below. All five lie in the
east between x = 1,332 and 1,483 um, at the corridor (y = 546.2 to 576.5 um).
Windows 1, 2 and 5 reach across or up to its south edge, window 3 starts at
its north edge, and window 4 lies 7 um north of it. Windows 1, 3, 4 and 5 hold
the logic of tree quadrant 3, whose regions stand on both sides of the
corridor (section 4.3), and window 2 holds lane logic east of them.

====  ===============  =============  ======  ======================  =====================================================
Rank  Window x (um)    Window y (um)  Demand  Cells                   Contents
====  ===============  =============  ======  ======================  =====================================================
1     1,382.4-1,411.2  525.6-554.4    62.8%   tree 95%, lanes 5%      Tree logic of quadrant 3, across the corridor's south edge
2     1,454.4-1,483.2  518.4-547.2    60.1%   lanes 98%               Lane logic east of quadrant 3, at the corridor's south edge
3     1,375.2-1,404.0  576.0-604.8    59.6%   tree 72%, capture 26%   Tree logic of quadrant 3 and capture logic, at the corridor's north edge
4     1,332.0-1,360.8  583.2-612.0    58.5%   tree 92%, lanes 8%      Tree logic of quadrant 3, north of the corridor
5     1,339.2-1,368.0  518.4-547.2    56.9%   tree 96%                Tree logic of quadrant 3, at the corridor's south edge
====  ===============  =============  ======  ======================  =====================================================

4.3 Tree and broadcast
----------------------

The regions of the reduction tree (``u_tree``) and the broadcast
(``u_broadcast``) in release 1.3 are listed below with the demand over the
whole box and in its hottest window. The quadrants are named by the tree's
quadrant sums and the broadcast's quadrant stages that each box holds.

===========  =============================  ===============  ===========  =====  ======  ======
Unit         Region                         Box x (um)       Box y (um)   Cells  Mean    Peak
===========  =============================  ===============  ===========  =====  ======  ======
u_tree       Root, quadrants 1 and 2        619.7-985.4      430.9-948.8  2,628  33.2%   52.4%
u_tree       Quadrant 0                     1,132.8-1,363.2  430.9-578.3    860  32.0%   47.2%
u_tree       Quadrant 3                     1,313.8-1,495.2  706.9-911.0    872  34.6%   44.8%
u_broadcast  Root stage, quadrants 1 and 2  613.0-776.2      548.1-831.6    181  33.8%   52.4%
u_broadcast  Quadrant 0                     1,155.4-1,331.0  517.9-597.2     57  33.5%   43.1%
u_broadcast  Quadrant 3                     1,160.6-1,344.5  665.3-748.4     67  31.9%   40.9%
===========  =============================  ===============  ===========  =====  ======  ======

The tree and the broadcast are not the worst places in release 1.3. Their
hottest windows reach 52% of the available tracks where they cross the
corridor beside the root, against 17% for the block as a whole, and no
gcell edge overflows.

Release 1.4 places the tree in six regions and the broadcast in five, which
do not match those of release 1.3, so they are listed in a table of their own
below. They are named in the same way, from the registers that each box holds
in the clock-tree layout of compact-2.

===========  ================================  ===============  ===========  =====  ======  ======
Unit         Region                            Box x (um)       Box y (um)   Cells  Mean    Peak
===========  ================================  ===============  ===========  =====  ======  ======
u_tree       Root and quadrant 0               645.6-1,177.4    408.2-544.3  1,454  34.7%   53.6%
u_tree       Error stage                       711.8-1,003.7    578.3-740.9    299  29.1%   54.3%
u_tree       Quadrant 1                        316.3-478.6      362.9-521.6    883  30.2%   41.7%
u_tree       Quadrant 2                        510.7-682.6      604.8-756.0    863  36.2%   55.0%
u_tree       Quadrant 3, south of corridor     1,260.5-1,411.7  483.8-544.3    372  38.5%   59.4%
u_tree       Quadrant 3, north of corridor     1,243.2-1,424.2  578.3-661.5    496  41.9%   59.6%
u_broadcast  Error root stage                  600.0-690.2      491.4-540.5     45  40.2%   50.2%
u_broadcast  Quadrant 1                        433.9-546.7      461.2-544.3     72  29.3%   42.0%
u_broadcast  Quadrant 2                        456.5-606.2      578.3-661.5     53  37.7%   51.2%
u_broadcast  Quadrants 0 and 3, error stages   1,027.2-1,263.8  430.9-544.3     87  36.8%   52.8%
u_broadcast  Control root stage, quadrant 3    1,037.8-1,179.8  578.3-688.0     46  25.6%   50.2%
===========  ================================  ===============  ===========  =====  ======  ======

In release 1.4 the root stands at the corridor's south edge with quadrant 0
east of it, and quadrant 3 lies east of both, with its quadrant sums on both sides of
the corridor. The tree's peak rose from 52.4% to 59.6%, in quadrant 3 where
its logic crosses the corridor, and the broadcast's from 52.4% to 52.8%. The
means of the tree and broadcast boxes range from 25.6% to 41.9%, against
31.9% to 34.6% in release 1.3.

4.4 Map
-------

The map below shows the router's own gcell figures of release 1.3, drawn by
OpenROAD as its routing congestion heat map without a route of its own.
Gcells under 25% are left clear. Tree regions are outlined in cyan, broadcast
regions in magenta, and the five hottest windows in yellow with their rank.

.. image:: ../doc/images/congestion_lp.png
   :width: 100%

The map of release 1.4 is drawn in the same way below. Besides the hot
windows at the corridor's east end, it shows a narrow hot column in the
40 um channel between S1 and the tap store T, where T's 106 signal nets leave
its west pins and turn north. Single gcells there reach 70% to 100% of their
tracks, but no gcell edge overflows. The column is one gcell wide, and no
window of 4 x 4 gcells that holds it ranks among the five hottest.

.. image:: ../doc/images/congestion_compact.png
   :width: 100%

5 Release 1.3 against 1.4
=========================

The main figures of both runs are compared below. The router's tightest area
is the router's own measure of its most crowded window of 28.8 um, given as a
share of what detailed routing can fill. In release 1.4 that window lies at
x = 1,324.8 to 1,353.6 um and y = 518.4 to 547.2 um, beside hot window 5.

======================================  ===================  ===================
Figure                                  congestion-1.3       congestion-1.4
======================================  ===================  ===================
Die area                                2,526,454 um2        1,997,616 um2
Capacity, all layers                    1,469,182 tracks     1,086,391 tracks
Demand, all layers                      250,989 tracks       246,318 tracks
Usage                                   17.08%               22.67%
Overflow after the first routes         437 on 361 edges     628 on 412 edges
Overflow at the end                     0                    0
Hottest window                          61.1% (capture)      62.8% (tree)
Tree, hottest window                    52.4%                59.6%
Broadcast, hottest window               52.4%                52.8%
Router's tightest area                  74%                  70%
Wire length of global routes            2,434,626 um         2,408,563 um
Setup, slow                             +1.182 ns            +1.238 ns
Hold, fast                              +0.035 ns            +0.020 ns
======================================  ===================  ===================

Neither release overflows. The capacity fell by 26% with the die, while the
demand fell by 1.9%, and the hottest window rose from 61.1% to 62.8%. The
tree's worst region is now the hottest place in the block, at 59.6% against
52.4%. The broadcast is almost unchanged at 52.8%.

No hot spot needed a fix. No gcell edge overflows in release 1.4, and its
hottest windows use less than 63% of the tracks left to the nets, so there
was no cause to change the tree's placement density, the lanes' order in the
U or the channels' blockages. The flow was not changed for congestion.

6 Checks
========

``make REVISION=lp congestion-fails`` planted five faults, and each stopped
the script with its own message: a database that does not exist, and copies
of this run's global route output without the Metal3 line of the final
table, without its total line, without the wire length and without the via
count. The unchanged copy was read.

7 Not Run
=========

- No congestion report file was written for either release, because no
  overflow was left, so the script's stop on overflow without a report was
  not exercised.
- The planted faults of section 6 ran on the output of release 1.3 alone,
  not on that of release 1.4.
- The hot column in the channel between S1 and T was seen on the map only. Its
  gcells were not counted, and its demand is not given by layer.
