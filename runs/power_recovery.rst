.. ----------------------------------------------------------------------------
.. power_recovery.rst   Runs of the release 1.3 power recovery
.. ----------------------------------------------------------------------------

==============
Power Recovery
==============

1 Revision
==========

Release 1.3 is the low-power revision of the 115 MHz block (*CIR Tracker
Specification*, section 13). It is built with ``REVISION=lp`` in
``build/lp`` from the 1.1 sources with ``lp/rtl.patch`` applied to a copy,
by the flow of release 1.0, with the pins copied from the 1.1 LEF view. Its
target is at most 26.5 mW on the locked workload at the typical corner,
against 29.44 mW in release 1.1. Every layout below was run from synthesis
to the final DEF at ``THREADS=8``, except run lp-0 at ``THREADS=4``. The runs
were made on commits 46c94cd and 5a0d944 and the working tree before them,
whose build inputs for the layouts are those of 46c94cd.

Power figures marked "sign-off" are sign-off's power check (``signoff run
... --only power``) on a routed layout. Figures marked "estimate" come from
``make power-estimate`` on a clock-tree database. The estimate drives the
router's own simulation of the netlist with the ports of the workload run and
times it with wires estimated from the placement. On the 1.1 final layout it
reads 25.46 mW against sign-off's 29.44 mW. Its clock (6.11 against 5.99
mW), logic and macro power agree within about 2%, and its flip-flop power
is 27% low, because the two tools count the flip-flop's unconditioned
internal power differently. The estimate therefore judges steps by their
differences, and each step kept was measured by sign-off after routing.

2 Profile of release 1.1
========================

Run profile-1.1 is sign-off's power check of the 1.1 final layout, the
layout of runs record-1.1, signoff-6 and signoff-7. It measured 29.439 mW, as
signoff-6 did. ``flow/power_profile.py`` groups its per-instance power by
unit and class. Logic without a unit's name in the flat netlist takes the
unit of the first register or macro it feeds, and the clock network is
traced from the clock ports through buffers and gates. The table below gives
the result in mW.

==============  =======  ==========  ===========  =======  =====  =======
Unit            Clock    FF, free    FF, gated    Logic    SRAM   Total
==============  =======  ==========  ===========  =======  =====  =======
Clock network   5.990                                             5.990
Lane array               0.081       8.129        3.567           11.778
Reduction tree           1.575       0.140        1.585           3.299
Pass-through             1.337                    0.693           2.030
E0, E1                                            0.018    1.716  1.734
Broadcast                1.640                    0.017           1.657
Capture                  1.095       0.174        0.084           1.353
Sequencer                0.697       0.019        0.033           0.750
Update unit              0.417       0.039        0.012           0.468
Other                    0.050       0.003        0.257    0.072  0.382
Total           5.990    6.892       8.504        6.266    1.788  29.439
==============  =======  ==========  ===========  =======  =====  =======

The clock network splits into the trunk, which toggles in every cycle and
feeds the 1,171 free flip-flops and the 69 gates, and the branches behind the
gates. The trunk takes 3.466 mW (57.9%) and the branches 2.524 mW, of which
2.453 mW lie behind the 32 lane gates. The branches of each kind of gate
are listed below for 1.1 and for release 1.3 (run lp-2, section 3), in mW
with the flip-flops behind them. The other 37 gates of 1.1 have 0.07 mW of
branches together.

====================================  =====  ============  ============
Gates                                 Count  1.1           1.3
====================================  =====  ============  ============
Lane decision and product (``dec``)   8      1.615 (768)   1.278 (776)
Lane tap or accumulator (``coef``)    8      0.768 (832)   0.701 (832)
Lane drain chain (``chain``)          8      0.058 (832)   0.055 (832)
Lane shadow chain (``shadow``)        8      0.010 (128)   0.010 (128)
Error broadcast, group stage          8                    0.091 (96)
Quadrant sums                         4                    0.069 (88)
Error broadcast, quadrant stage       4                    0.046 (48)
E0 and E1 read data                   2                    0.036 (48)
Error broadcast, root stage           1                    0.011 (12)
====================================  =====  ============  ============

The ten largest consumers by instance group are listed below.

==========  ===================================================
Power (mW)  Group
==========  ===================================================
4.472       Lane product registers (``prod``)
3.567       Lane logic (multipliers, accumulators)
3.391       Clock trunk of ``clk``
2.524       Clock branches behind the gates
2.166       Lane tap and accumulator registers (``coef``)
1.585       Tree logic (quadrant trees, root, error stage)
0.858       E0 macro
0.858       E1 macro
0.807       Lane decision registers (``dec``)
0.767       First pass-through stage
==========  ===================================================

Of the measures of the plan, the profile sizes the tree's work in gradient
sweeps at up to the tree logic and the quadrant sums (2.27 mW, about half of
it in gradient sweeps), the error broadcast at 1.07 mW for its 156
flip-flops, and the read data registers at 0.71 mW. Together with the
trunk of the clock these give room for the 2.94 mW needed. The free
flip-flops of the pass-through, the control broadcast and the symbol pipeline
load by function in every cycle.

3 Steps
=======

The table below gives each step with the estimate after the clock tree, the
sign-off figure after routing, and the timing at the clock-tree stage (setup
at the slow corner, hold at the fast corner).

======  ======================================  ========  ========  =======  ======  ==========
Run     Layout                                  Estimate  Sign-off  Setup    Hold    Decision
======  ======================================  ========  ========  =======  ======  ==========
lp-0    1.1 RTL by the flow                     25.015    28.981    +1.166   +0.028  baseline
lp-1    Steps 2 and 3 (RTL)                     22.602    26.410    +1.129   +0.025  kept
ds-1    lp-1, cells downsized                   22.562              +0.748   +0.022  see below
tr-1    lp-1, no ``buf_16``, root ``buf_8``     22.292    26.131    +1.186   +0.027  kept (lp-2)
tr-2    tr-1 with root ``buf_4``                22.510              +1.187   +0.030  dropped
tr-3    tr-1 without ``buf_8`` in the tree      22.266              +1.107   +0.029  dropped
lp-3    lp-2, cells downsized                   22.290    26.152    +0.682   +0.027  dropped
======  ======================================  ========  ========  =======  ======  ==========

The fresh layout of the 1.1 RTL (lp-0) already draws 0.46 mW less than the
1.1 ECO layout. Its clock network takes 5.71 mW and its logic 6.04 mW,
against 5.99 and 6.27 mW.

**Steps 2 and 3** are the RTL change, measured together in lp-1. By instance
group, from lp-0 to lp-1, they took 0.95 mW from the tree (quadrant sums
0.702 to 0.342 mW, the tree's logic about 0.48 mW), 0.15 mW from the lane
product registers, whose outputs no longer drive the tree in gradient sweeps,
0.49 mW from the error broadcast (its three stages 1.070 to 0.562 mW), and
0.49 mW from the read data registers (``s0_q`` and ``s1_q`` 0.165 to 0.013 mW,
``d0_q`` and ``d1_q`` 0.196 to 0.026 mW, ``t_q`` 0.063 to 0.004 mW, ``e0_q`` and
``e1_q`` 0.292 to 0.181 mW). The trunk fed 790 sinks in place of 1,171 and
drew 0.55 mW less. The hold flags draw 0.029 mW, and the lane logic, which
holds the 640 isolation gates, 3.517 mW against 3.541 mW. Setup at the clock
tree fell by 0.037 ns. Sign-off measured 28.981 to 26.410 mW.

**Step 4**, the clock network. The branches behind the lane gates draw the
same in lp-0 and lp-1, and every gated branch had a ``sg13g2_buf_16`` at its
root. Building the trees from ``sg13g2_buf_2``, ``_4`` and ``_8`` with a
``sg13g2_buf_8`` root (tr-1) took 0.25 mW from the clock network in the
estimate and 0.28 mW at sign-off, with setup 0.057 ns better. A ``sg13g2_buf_4``
root (tr-2) gave back 0.22 mW, and leaving out ``sg13g2_buf_8`` as well
(tr-3) gained another 0.03 mW in the estimate for 0.08 ns of setup and 16
delay cells at the ``aclk`` root, so tr-1 was kept. The gates themselves
were left where the placer put them. The median distance from a gate to the
centroid of its flip-flops is 13 um, against a median spread of 74 um of the
flip-flops around it, so moving a gate cannot shorten the wire that
toggles. The trunk's share of the clock power fell from 57.9% (1.1) to 53.6%
(lp-1) and 51.5% (lp-2).

**Step 5**, downsizing. ``repair_timing -recover_power`` with a setup margin
of 0.5 ns after the clock tree (ds-1 on the tree of lp-1, lp-3 on that of
lp-2) resized 342 and 313 cells down and 87 and 74 up, and took the worst
setup from +1.13 and +1.19 ns to +0.75 and +0.68 ns. The estimate fell by
0.04 and 0.002 mW, and sign-off measured 26.152 mW on lp-3 against 26.131 mW
on lp-2, so the step saved nothing measurable. Most
logic cells are already of the smallest size, and the pass-through's
repeaters carry the data in every cycle. The step was dropped, and release
1.3 keeps its setup margin.

Release 1.3 is the layout of run lp-2. The profile after the steps is given
below, beside that of release 1.1 (mW).

==============  =======  =======  =======
Unit            1.1      lp-0     1.3
==============  =======  =======  =======
Clock network   5.990    5.712    4.880
Lane array      11.778   11.738   11.564
Reduction tree  3.299    3.254    2.299
Pass-through    2.030    1.960    1.904
E0, E1          1.734    1.732    1.734
Broadcast       1.657    1.657    1.165
Capture         1.353    1.340    1.046
Sequencer       0.750    0.746    0.752
Update unit     0.468    0.467    0.415
Other           0.382    0.375    0.372
Total           29.439   28.981   26.131
==============  =======  =======  =======

By class, release 1.3 draws 4.88 mW in the clock network (5.99 in 1.1),
13.93 mW in flip-flops (15.40), 5.53 mW in logic (6.27) and 1.79 mW in the
SRAMs (1.79).

4 Gating
========

``make gating-report`` counts the flip-flops behind gates by unit. Before is
the 1.1 final layout, after the placement of release 1.3.

==============  ==========  ===========  ==========  ===========
Unit            1.1 gated   1.1 gates    1.3 gated   1.3 gates
==============  ==========  ===========  ==========  ===========
Broadcast       0 of 273    0            156 of 278  13
Capture         473 of 716  20           561 of 720  24
Lane array      2560 of     32           2568 of     32
                2576                     2584
Reduction tree  36 of 289   2            172 of 294  8
Update unit     228 of 315  6            244 of 316  7
Sequencer       123 of 269  7            123 of 269  7
Register file   81 of 95    2            81 of 95    2
Pass-through,   0 of 148    0            0 of 148    0
resets
Total           3501 of     69 (74.8%)   3905 of     93 (83.0%)
                4681                     4704
==============  ==========  ===========  ==========  ===========

5 Fill
======

``make REVISION=lp fill-effect`` extracted the final layout of lp-2 with and
without its metal fill, the fill entering as wires of a ground net, and timed
every group of the post-route path report of release 1.3, which holds the
tree of 1.1's report, the groups of the 133 MHz grade, and two new groups,
the enables of the new gates and the held lane products. The capacitance rose from 240.288 to
275.065 pF (14.5%). Every group keeps positive setup and hold with the fill,
as listed below (ns).

==============================  ======  ===========  ======  ======  ==========
Group                           Setup   Setup, fill  Change  Hold    Hold, fill
==============================  ======  ===========  ======  ======  ==========
Reduction tree                  +1.250  +1.157       -0.093  +0.251  +0.245
Lane products to quadrant sums  +1.250  +1.157       -0.093  +0.330  +0.341
Quadrant sums to root           +1.723  +1.565       -0.158  +0.454  +0.485
E0 and E1 reads to root         +1.783  +1.565       -0.218  +0.439  +0.469
Error stage                     +1.836  +1.623       -0.213  +0.251  +0.245
E0 and E1 reads                 +1.178  +1.167       -0.011  +2.210  +2.219
E0 and E1 read-port inputs      +5.730  +5.561       -0.169  +0.182  +0.183
Sample reads                    +1.198  +1.140       -0.058  +2.182  +2.188
Data broadcast                  +1.806  +1.695       -0.111  +0.152  +0.156
Control broadcast               +1.114  +1.017       -0.097  +0.135  +0.132
Clock gate enables              +1.792  +1.352       -0.440  +0.335  +0.348
Pass-through                    +2.846  +2.827       -0.019  +0.048  +0.035
Ports                           +1.665  +1.597       -0.068  +0.048  +0.035
Enables of the new gates        +3.020  +2.712       -0.308  +0.335  +0.361
Held lane products              +1.258  +1.187       -0.071  +0.361  +0.367
==============================  ======  ===========  ======  ======  ==========

The largest loss, 0.558 ns at one endpoint, is on the enable of the
sequencer's run gate, whose 16 flip-flops lie across the die. With the fill
the layout keeps +1.017 ns of setup and +0.035 ns of hold. The downsized
layout of run lp-3 was measured in the same way. Its held lane products lose
0.101 ns to the fill against 0.071 ns on lp-2, and it keeps +0.590 ns of
setup and +0.037 ns of hold with the fill counted, so the dropped step would
also have kept its margin above the fill's effect.

6 Mutants and assertions
========================

The mutant check ran on the patched RTL before layout at seeds 1 and 2
(``signoff run signoff/cir_tracker_lp.toml --only mutants``, with
``--seed 2`` for the second). The 1.1 figures are those of the same bench on
the 1.1 RTL.

=====  ===================  ==================
Seed   All modules          Control logic
=====  ===================  ==================
1      27 of 30 (1.1: 26)   19 of 20 (1.1: 19)
2      28 of 30 (1.1: 28)   18 of 20 (1.1: 18)
=====  ===================  ==================

No survivor lies in the new logic. At seed 1 the survivors are the E1 write
enable's ``~test_mode`` stuck at 1, a ``stream_grant`` comparison stuck at 1,
``e0_wr_en`` without its reset and, in control, the reset term of one lane
gate inverted (survivor 91 of 1.1). At seed 2 they are ``sweep[2]`` stuck at
1 in the sequencer, a term of ``smp_take``, and, in control, the reset
constant of ``load_active`` and ``stored_mode`` without its reset. Mutants
drawn in the new logic were caught (``err_group_take[2]`` inverted at seed 1,
the D1 read gate's enable stuck at 0 at seed 2), and one, the reset term of
an error group gate inverted, was proved to change no output.

The assertions of ``lp/power_assertions.sv`` act in the bench and coverage
runs. The mutant check reads the RTL with assertions left out, so they do not
act there. Each was seen to fail on a bad input, in 23 copies of the patched
RTL with one fault each, run with the workload. A hold flag stuck at 1 or 0,
the quadrant sums loaded at stage 6 or in every cycle, the root loaded in
gradient sweeps, the error stage enables forced high or low, and the seven
read data gates forced open or shut each made their assertions fire. Eight
of these faults leave every port as it was, and the locked bench passes with
them. Those are the quadrant sums loaded in every cycle and the seven read
data gates held open, which only the assertions catch.

7 Sign-off
==========

Run record-1.3 is ``signoff run signoff/cir_tracker_lp.toml --record`` on the
layout of run lp-2, with its views in ``views/1.3``, at commit 5a0d944. Run
signoff-8, ``make signoff`` in a clean checkout of commit ef96c0b, rebuilt the
same final DEF and repeated every figure below (*Releases*, section 8). It
printed these lines, among others::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  slack        39 of 39 items passed, 141 s
    PASS  frozen       4 of 4 items passed, 167 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  ir           2 of 2 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cir_tracker_lp: 31 passed; not applicable: levels, faults, record

The worst slack by mode and corner is listed below (ns). Hold is the same in
both modes.

=====  ========  ==========  ==========  ==========
Mode   Check     Slow        Typical     Fast
=====  ========  ==========  ==========  ==========
func   setup     +1.114      +2.580      +3.123
func   hold      +0.184      +0.104      +0.055
shift  setup     +18.086     +20.144     +21.275
shift  hold      +0.184      +0.104      +0.055
=====  ========  ==========  ==========  ==========

The worst setup path runs from the control broadcast (``ctrl_group[52]``)
into a lane's product register, and the worst hold path from ``pt_in[65]``
into the first pass-through stage. Recovery has +1.944 ns and removal
+0.284 ns. The power goal of at most 26.5 mW passed at 26.131 mW, with 18,388
nJ over the 703.7 us of the workload (20,716 nJ in 1.1). The static IR drop
is 0.085% (1.02 mV) on VDD and 0.060% (0.71 mV) on VSS. Sign-off counts
25,933 cells without buffers and ties against 62,000, and 32,261 placed
cells. Utilization is 46.9%. The frozen check found the ports, pins, pin
order and outline equal to the 1.1 final layout. The mutant check at seed 1
caught 27 of 30 and 19 of 20. Outside sign-off, ``make REVISION=lp equiv``
proved the final netlist of lp-2 equal to the patched RTL (exit 0, with
``scan_en`` held at 0 and the seven macros compared at their pins).

8 Not checked
=============

- Setup downsizing was measured only with a margin of 0.5 ns.
- The estimate before routing counts the flip-flops' internal power 27% low
  against sign-off, so it judges differences only.
- Three of the 23 new flip-flops copy existing ones (``e1_rd_done`` equals
  ``err_parity[0]``, and ``d0_rd_done`` and ``d1_rd_done`` equal
  ``bank_tag_valid[1]``). Synthesis keeps registers apart, and they were left.
- No single assertion ties a lane group's hold flag to the root's load (see
  the specification, section 13.4).
- The router's power-aware placement, which prices the workload's power in
  its steps, took about 0.2 mW from one trial placement for 36 ps of setup.
  It would tie the placement to the workload's port activity and prices
  glitches, which sign-off does not count, and was not used.
