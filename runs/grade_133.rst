.. ----------------------------------------------------------------------------
.. grade_133.rst   Runs of the 133 MHz speed grade
.. ----------------------------------------------------------------------------

===================
133 MHz Speed Grade
===================

1 Grade
=======

Release 1.2 is the 1.1 RTL implemented again with a 7.5 ns core clock, by the
flow of release 1.0 with ``GRADE=133`` (*CIR Tracker Specification*, section
12). The grade is built in ``build/g133`` from the patched 1.1 sources. Its
floorplan, macro places and power grid come from the released scripts with
the released settings, and its pins are copied shape for shape from the 1.1
LEF view, so the outline, pins and pin order equal those of release 1.1. No
macro was moved. Each run below is a full run of the flow from synthesis to
the filled GDS at ``THREADS=8``.

2 Synthesis
===========

Synthesis at 7.5 ns maps the adders and the broadcast drivers for the new
period. The counts from ``build/*/synth/counts.txt`` are listed below against
the synthesis of the 1.1 RTL at 8.695 ns.

=====================  ==========  ==========
Figure                 1.1         Grade
=====================  ==========  ==========
Cells                  26,379      26,682
Logic cells            25,393      25,827
Buffers                984         853
Flip-flops             4,681       4,681
Clock gates            69          69
Area, macros included  1,026,958   1,030,224
Estimated slack        +0.03 ns    +0.08 ns
=====================  ==========  ==========

The estimate names the E1 read as the latest path of the grade. The cell
count as placed is 30,290 (29,875 for 1.0 at placement), and 31,906 routed
without fill (31,882 in 1.1). Utilization at the final stage is 46.9% of the
core, against 46.8% in 1.1.

3 First placed run
==================

Run g133-1 (commit ed905c4) is the flow with balanced clock trees. Placement
with ideal clocks left the E reads at +0.007 ns and every other group at
+0.19 ns or more. After the tree the E0 read stood at -0.014 ns, and after
routing sign-off's timing gave

::

    fail setup/func/slow_1p08V_125C: -0.02186 ns (at least 0),
         u_err0.u_macro/A_DOUT[0] to u_tree.e0_q[0]$_DFF_PP0_/D;
         10 of 9714 endpoints miss, by 0.1081 ns in all

The routed ECO stage changed no cell, because the path is the macro's
clock-to-output and a wire to the register beside it. Every other group met:
the E1 read at +0.014 ns, the S0 read at +0.133 ns, the control broadcast at
+0.211 ns and the lane products at +0.499 ns. Hold was +0.042 ns at the fast
corner (``dec_data[0]``).

The read takes 6.56 ns at the slow corner (6.89 ns with the 5% derate),
which the grade's stage of 7.5 ns less uncertainty and setup cannot hold on
balanced clocks.

4 Planned skew
==============

Run g133-2 (commit e97ad57) adds ``flow/skew.tcl`` to the clock tree stage
with ``SKEW_PLAN = sram_read_early sample_read_late``. On the built tree the
script measures each read path and the paths on the far side of the clock pin
it moves, and chooses its amount as below.

- The target is +0.25 ns of setup slack on each read at the slow corner.
- E0 and E1 read ports are kept within the plan's 0.15 to 0.25 ns early.
- The far side keeps +0.25 ns of setup and the hold uncertainty of 0.05 ns at
  the fast corner, scaled to the slow corner by the tree's latency ratio.

Each read port's leaf buffer is fed from the net one tree level higher, which
adds no cell. ``s0_q`` and ``s1_q`` get one ``sg13g2_buf_4`` in front of their
pins on each leaf net (8 cells). ``e0_q``, ``e1_q``, the write ports and the
clocks of S0 and S1 keep their places. The script's own table from
``build/g133/cts/stage.log`` is reproduced below (slack before the skew in ns,
latency change at slow and fast).

=====================  ======  =========  ========  =====================  ======  ======  ======
Clock pin              Read    Far setup  Far hold  Next stage (to root)   Wanted  Slow    Fast
=====================  ======  =========  ========  =====================  ======  ======  ======
``u_err0`` A_CLK       -0.018  +5.332     +2.212    +1.143                 0.250   -0.149  -0.061
``u_err1`` A_CLK       +0.008  +5.171     +2.234    +1.183                 0.242   -0.159  -0.065
``u_capture.s0_q``     +0.135  +5.610     +0.183    +5.610                 0.115   +0.128  +0.054
``u_capture.s1_q``     +0.226  +5.786     +0.223    +5.786                 0.024   +0.129  +0.054
=====================  ======  =========  ========  =====================  ======  ======  ======

Two tree levels would have moved the read ports by about 0.29 ns, beyond the
plan, so they stay one level up and short of the 0.25 ns target. The cost to
the neighbouring stages and to hold after the clock tree stage's repair is
listed below.

===========================================  ======  ======
Figure (ns)                                  Before  After
===========================================  ======  ======
E0, E1 read setup (slow)                     -0.014  +0.138
E read-port inputs, setup (slow)             +5.152  +4.991
E read-port inputs, hold (fast)              +0.155  +0.159
A_DOUT to ``e0_q``, ``e1_q``, hold (fast)    +2.210  +2.154
``e0_q``, ``e1_q`` to ``root_sum`` (slow)    +1.072  +1.415
Sample read setup (slow)                     +0.138  +0.265
``s0_q``, ``s1_q`` to their loads (slow)     +5.573  +5.479
Hold into ``s0_q``, ``s1_q`` (fast)          +0.183  +0.127
Design setup (slow)                          -0.018  +0.139
Design hold (fast)                           +0.026  +0.021
===========================================  ======  ======

The design's hold figure is an AXI output (``axi_bresp[1]``), the same in a
fresh session of either database. The late sample registers raise the spread
of flip-flop clock arrivals from 0.109 to 0.224 ns at the slow corner, and
the read ports stand 0.24 ns ahead of the flip-flops' mean. The registers on
port paths are not moved, and sign-off's clock check passed.

5 Slack by group
================

The worst slack of each group of the grade's path report is listed below, setup
at the slow corner and hold at the fast corner in ns. Placement and the clock
tree stage are read by ``make groups`` with the router's wire estimates;
placement has ideal clocks and no hold repair. The routed column is run g133-2
with sign-off's extraction (``runs/post_route_paths_133.rst`` holds the paths).

=================================  ========  =======  =======  =========  =========  ======
Group                              Placed    Tree,    Tree,    Routed     Routed     Routed
                                   setup     g133-1   g133-2   setup      hold       with fill
=================================  ========  =======  =======  =========  =========  ======
Lane products to quadrant sums     +0.683    +0.522   +0.622   +0.627     +0.395     +0.530
Quadrant sums to root              +0.721    +0.591   +0.966   +1.022     +0.319     +0.848
``e0_q``, ``e1_q`` to root         +1.232    +1.072   +1.415   +1.313     +0.374     +1.122
Error stage                        +1.617    +0.991   +1.494   +1.492     +0.280     +1.331
E0 and E1 reads                    +0.007    -0.014   +0.138   +0.141     +2.146     +0.185
E read-port inputs                 +5.286    +5.152   +5.001   +4.732     +0.162     +4.561
Sample reads                       +0.187    +0.138   +0.265   +0.254     +2.131     +0.238
Data broadcast                     +0.911    +0.763   +0.829   +0.774     +0.173     +0.669
Control broadcast                  +0.578    +0.190   +0.305   +0.377     +0.130     +0.299
Clock gate enables                 +1.851    +0.866   +1.319   +1.272     +0.308     +1.076
Pass-through                       +2.478    +2.329   +2.336   +2.347     +0.056     +2.279
Ports                              +1.297    +1.097   +1.095   +1.044     +0.052     +1.034
=================================  ========  =======  =======  =========  =========  ======

The E reads and the sample reads set the grade, as the plan expected. The lane
products (+0.627 ns) and the control broadcast (+0.377 ns) come out well above
the plan's estimates of -0.01 and +0.03 ns, because synthesis at 7.5 ns maps
their adders and drivers for the period. Placement was judged against this
table before the route, and no placement or synthesis setting was changed.

6 Fill
======

The fill is drawn into the GDS only (``flow/fill.py``), so its effect was
measured once by ``make GRADE=133 fill-effect`` on the layout of run g133-2.
The fill shapes of the filled GDS enter a copy of the final DEF as special
wires of a ground net, the upper bound of floating fill, and both DEFs are
extracted as the hand-off views are. The extractor ignores a DEF FILLS section
(same capacitance with and without it), which ``make fill-effect-fails`` shows.

========================  ============  ============
Extraction                Shapes        Capacitance
========================  ============  ============
Without fill              0             242.327 pF
Fill as FILLS             547,885       242.327 pF
Fill on a ground net      547,885       277.172 pF
========================  ============  ============

The table of section 5 gives the groups with fill. Setup falls by up to
0.196 ns on a group's worst path (clock gate enables) and by 0.079 ns on the
control broadcast, and hold by up to 0.020 ns. The E reads gain 0.044 ns,
because the fill slows their capturing clock more than the macro's output
wire. Timed over every endpoint, the layout with fill gives +0.185 ns setup
(slow) against +0.141 ns without, and +0.040 ns hold (fast) against
+0.052 ns. Every group keeps a setup margin larger than its fill effect, so
the grade keeps the fill in the GDS only, as 1.0 and 1.1 do, and the sign-off
timing has no fill capacitance. The floating fill's own effect is smaller and
was not measured: the extractor folds the coupling of unconnected shapes into
ground capacitance.

7 Sign-off
==========

A whole sign-off run of run g133-2's layout (commit e97ad57) passed 30 checks
and failed two: ``rebuilt``, because views/1.2 did not exist yet, and
``record``, because runs/signoff.csv had no row for the grade. Its figures were
setup +0.141 ns (func, slow), hold +0.047 ns (func, fast), 34.16 mW, 25,820
cells at sign-off's count and a longest sweep of 837 cycles. The views were
then built from that layout (commit 57a0637), and run record-1.2 wrote the
grade's rows of runs/signoff.csv. In run signoff-7, a clean checkout of
commit 8cc2921, the flow rebuilt the same final DEF, the grade's
configuration ended with SIGNOFF PASS (32 checks, the record and the frozen
footprint among them) and its density configuration with SIGNOFF OPEN on
TopMetal2's global density alone. Run release-4 passed the release bars on
the same build (*Releases*, section 7).

8 Not checked
=============

- The floating fill was not measured, only its grounded upper bound, and the
  Activ fill and crosstalk are not part of either extraction.
- The rtl check settles 10 of 15,526 compare points (``u_tree.root_sum``
  bits) by 20,000 random cycles, against 2 in release 1.1. ``make GRADE=133
  equiv`` proves the netlists, and the sign-off's equiv check passed.
- The SRAM model has no timing arc between the two ports of E0 and E1, so the
  read clock 0.15 ns ahead of the write clock is not timed against a write of
  the same word. The RTL never reads and writes one word in one cycle.
- The 0.25 ns read target of the skew script is a choice, not a derived
  figure. It decides that ``s1_q`` gets its buffers.
- The grade's second bench (own-rate workload and two LATENCY_MAX clears) runs
  in the coverage and mutants checks, and not at a release.
