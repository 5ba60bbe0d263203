.. ----------------------------------------------------------------------------
.. clock_tree.rst   Clock trees of clk and aclk, first full route
.. ----------------------------------------------------------------------------

===========
Clock Trees
===========

1 Design
========

The ``clk`` tree reaches 4,581 flip-flops, the 9 clock pins of the seven SRAMs
and the 34 clock gates. It is built from ``sg13g2_buf_2`` to ``sg13g2_buf_16``
with a ``sg13g2_buf_16`` root, and no net of the tree drives more than 8 pins,
the fanout limit of the kit's Liberty, which sign-off holds on clock nets too.
The tree builder is given a skew bound of 0.1 ns. Without it the builder
spends skew on the SRAM read paths and clocks the SRAMs up to 0.52 ns ahead of
the flip-flops.

The ``aclk`` tree reaches the 70 flip-flops of the register file. It is about
1 ns shorter than the ``clk`` tree, so ``sg13g2_buf_2`` cells are placed in
series at its root, 9 in run route-2. They are added one at a time, until the
mean insertion delay at the 30 ``aclk`` registers that exchange data with
``clk`` registers equals that at the 139 ``clk`` registers on the other side,
at the slow corner. The boundary then keeps the 0.14 to 0.45 ns by which the
constraints put ``aclk`` after ``clk`` at the ports.

Both constraint files are read again once the trees stand, so that the port
budgets count from the mean arrival. Setup and hold are then repaired in both
modes at both corners, with the output ports included.

2 Runs
======

Runs route-1 and route-2 took the design from synthesis to the merged GDS with
``make gds`` on eight threads, on top of commit e579cac (RTL freeze,
LANES = 32, core of 1,981.92 x 1,239.84 um). In route-1 the router estimated
wires from its layer values alone. In route-2 it was given the kit's
extraction rules for its estimates from the clock tree stage on. The flow
writes the figures of the tree to ``reports/clock_tree.rpt`` of the clock tree
stage, with wires estimated from placement, and of the final stage, with the
routed wires extracted. Sign-off ran the checks slack, electrical, clocks,
antenna and routing on the final DEF of each run.

The stages of route-2 took the times listed below.

==========================  ==========
Stage                       Wall time
==========================  ==========
Synthesis                   8 s
Floorplan to placement      15 s
Clock trees and repair      54 s
Routing and antennas        23 s
ECO (nothing to repair)     10 s
Metal fill and views        13 s
GDS merge                   11 s
Sign-off, five checks       7 min
==========================  ==========

3 Figures of route-2
====================

The latencies below are the midpoint of the early and late arrival at each
clock pin, less that at the clock port, with the routed wires extracted.

======  ======  =========  ========  =========  =========  ========
Clock   Corner  Registers  Min (ns)  Mean (ns)  Max (ns)   Skew
======  ======  =========  ========  =========  =========  ========
clk     slow    4,581      1.333     1.370      1.409      0.077
clk     fast    4,581      0.589     0.604      0.622      0.032
aclk    slow    70         1.402     1.404      1.407      0.005
aclk    fast    70         0.596     0.598      0.600      0.004
======  ======  =========  ========  =========  =========  ========

Each SRAM clock pin arrives up to 0.072 ns before the mean of the ``clk``
flip-flops, as listed below.

================  =================  =================
Pin               Slow offset (ns)   Fast offset (ns)
================  =================  =================
u_dec0 A_CLK      -0.041             -0.018
u_dec1 A_CLK      -0.060             -0.026
u_err0 A_CLK      -0.047             -0.021
u_err0 B_CLK      -0.048             -0.022
u_err1 A_CLK      -0.069             -0.032
u_err1 B_CLK      -0.072             -0.034
u_smp0 A_CLK      -0.035             -0.020
u_smp1 A_CLK      -0.049             -0.019
u_tap A_CLK       -0.042             -0.019
================  =================  =================

The boundary registers of the two clocks are compared below. The window is
the source latency of ``aclk`` plus the difference of the insertion delays.

======  =============  ==============  ===========  ====================
Corner  clk mean (ns)  aclk mean (ns)  Difference   aclk after clk (ns)
======  =============  ==============  ===========  ====================
slow    1.369          1.404           +0.035       0.18 to 0.49
fast    0.603          0.597           -0.006       0.13 to 0.44
======  =============  ==============  ===========  ====================

Sign-off's clock figures for the same layout are listed below. Its mean
arrival of ``aclk`` includes the midpoint of the source latency (0.295 ns), so
over all flip-flops ``aclk`` arrives 0.017, 0.037 and 0.028 ns before the
plain offset at the slow, typical and fast corners.

============================================  ============================
Figure                                        Value
============================================  ============================
Mean arrival, clk (slow, typical, fast)       1.421, 0.914, 0.622 ns
Mean arrival, aclk (slow, typical, fast)      1.699, 1.173, 0.889 ns
Clock skew                                    0.085 ns
Port registers from the mean, clk             0.015 ns (at most 0.5)
Port registers from the mean, aclk            0.005 ns (at most 0.52)
Clock-pin slew, typical corner                62 ps (at most 150)
============================================  ============================

The trees that the clock and scan control ports drive are listed below. The
scan enable tree is built by the repairs for the fanout limit, so it is a
chain of up to 16 buffers rather than a balanced tree. Both modes hold it
constant, so it carries no timed path.

===========  =====  ========  ======  ==========  =====
Port         Nets   Cells     Levels  Max fanout  Sinks
===========  =====  ========  ======  ==========  =====
clk          799    798       8       8           4,590
aclk         24     23        13      8           70
scan_en      840    839       16      8           4,685
test_mode    6      5         5       6           16
===========  =====  ========  ======  ==========  =====

Sign-off's slack check on route-2 is summarized below. No endpoint fails, so
the total negative slack is 0 in every mode and corner.

======  ======  ==============  =============  ======================
Mode    Corner  Setup (ns)      Hold (ns)      Worst hold endpoint
======  ======  ==============  =============  ======================
func    slow    +1.122          +0.196         ``pt_in[19]`` to stage 1
func    typ     +2.414          +0.102         ``pt_in[19]`` to stage 1
func    fast    +3.008          +0.042         ``pt_in[49]`` to stage 1
shift   slow    +18.283         +0.196         ``pt_in[19]`` to stage 1
shift   typ     +20.250         +0.102         ``pt_in[19]`` to stage 1
shift   fast    +21.354         +0.042         ``pt_in[49]`` to stage 1
======  ======  ==============  =============  ======================

The worst setup path is the read of E0 into its register at the macro pins.
The worst output hold is +0.070 ns at ``axi_rdata[21]`` (fast corner).

4 Causes and fixes
==================

The trial route (run trial-rt) had a ``clk`` tree of 1.07 to 1.67 ns by the
tree builder's estimate and an ``aclk`` tree of 0.43 ns. Its sign-off failed
output hold at two places.

::

    output_hold/shift/slow  -0.4622 ns, u_regs.bresp[0]/Q to scan_out[7]
    output_hold/func/fast   -0.14526 ns, u_regs.rdata[16]/Q to axi_rdata[16]

The ``aclk`` scan chain ends on ``scan_out[7]``, which mode shift budgets
against the mean ``clk`` arrival, so the short ``aclk`` tree launched it
about 1.1 ns early. The delay cells at the ``aclk`` root remove that offset,
and the flow now times mode shift beside mode func in every repair, so the
scan ports get hold repair as well.

At ``axi_rdata`` the required time uses the late source latency of ``aclk``
(0.45 ns) and the launch its early one (0.14 ns), and sign-off credits none of
that spread as common clock path. The router's timer credits it in full
(0.319 ns of reconvergence on this path), so it saw +0.170 ns where sign-off
saw -0.145 ns. Paths from ``aclk`` to ``aclk`` therefore get the spread as
extra hold uncertainty during repair, and the AXI outputs and inputs are
padded to sign-off's view.

The router's extraction does not reach timing until its SPEF is written and
read back. In a first pass of this flow, on the outline before RTL freeze, the
ECO stage timed the routed layout with pin loads only, found hold misses of
up to 0.44 ns at the SRAM inputs that did not exist, and changed 795 cells.
The route, ECO and final stages now read the SPEF back, and the ECO stages of
both runs found nothing to repair.

In route-1 the placement estimate rated the ``clk`` tree 0.25 ns longer than
the extraction after routing, while the delay cells of ``aclk`` were rated
about right. Its 13 delay cells therefore left ``aclk`` 0.13 ns late at the
boundary at the slow corner (0.27 to 0.58 ns after ``clk``). With the
extraction rules behind the estimate, route-2 needed 9 cells, and the
boundary lies within 0.035 ns of the constraints' window. The tree also came
out shorter, with half the skew.

The figures before and after are compared below.

=====================================  =====================  =====================  =====================
Figure                                 Trial flow             route-1                route-2
=====================================  =====================  =====================  =====================
clk latency, skew (tree builder)       1.07 to 1.67, 0.60 ns  1.64 to 1.74, 0.11 ns  1.24 to 1.35, 0.11 ns
clk mean, skew after routing (slow)                           1.610, 0.161 ns        1.370, 0.077 ns
SRAM clock pins from the mean (slow)   up to -0.52 ns         up to -0.11 ns         up to -0.07 ns
aclk delay cells                       none                   13                     9
aclk against clk at the boundary       -1.11 ns (slow)        +0.13 ns (slow)        +0.035 ns (slow)
Setup slack, all modes                 +1.464 ns              +1.088 ns              +1.122 ns
Hold slack, all modes                  -0.462 ns              +0.046 ns              +0.042 ns
Output hold, worst                     -0.462 ns              +0.050 ns              +0.070 ns
Antenna violations                     1                      0                      0
Router violations                      0                      0                      0
Cells, utilization                     33,210, 48.8%          33,245, 47.1%          32,799, 46.9%
=====================================  =====================  =====================  =====================

The slack, antenna and cell figures of the trial flow are those of run
trial-rt. Its SRAM and boundary offsets were not kept, so they come from the
trial's clock tree stage repeated on the placement before RTL freeze, with
wires estimated from placement. The route-1 and route-2 offsets are those
after routing. The cell counts leave out the 98,511 fill cells of route-2. The
detailed router cured the antenna violations of 99 nets with metal jumpers
and placed one diode.

5 Not checked
=============

The delay cells are matched at the slow corner only, and the fast corner
follows within 0.04 ns. The skew bound and the estimate from the extraction
rules are settings of the router's own that the tool layer passes, so another
tool needs its own means to keep the SRAMs balanced and the trees matched.
Sign-off's checks other than those five, and the DRC and LVS of the merged
GDS, are reported with the sign-off runs.
