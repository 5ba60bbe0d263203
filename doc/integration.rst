.. ----------------------------------------------------------------------------
.. integration.rst   Notes for placing cir_tracker on the chip
.. ----------------------------------------------------------------------------

=============================
CIR Tracker Integration Notes
=============================

1 Block
=======

The CIR tracker (``cir_tracker``) is a flat hard block in IHP SG13G2 with a
115 MHz core clock. It sits between the sample and decision sources on its
west side and the equalizer on its east side, and it carries the 72-bit bus
from the mobile frame decoder to the memory controller across it in two
``clk`` cycles. Its ports and registers are specified in the *CIR Tracker
Interface*.

The outline is a rectangle with the long side east-west. The die is
2,001.12 x 1,262.52 um (2,526,454 um2) around a core of 1,981.92 x 1,239.84 um
(1.599:1). It was fixed at RTL freeze from the placed area at 46% utilization
(*CIR Tracker Specification*, section 7.6). The block draws on Metal1 to
TopMetal1 and leaves TopMetal2 to the chip.

Release 1.1 adds LATENCY_LIMIT (offset 0x28) and STATUS bit 7 (LATE) to the
register map, as the *CIR Tracker Interface*, sections 7.11 and 8, give them.
Its ports, pins, outline, supply pins and pin order are those of release 1.0,
and its layout is the 1.0 layout with 386 cells added and 138 removed by an
ECO (*CIR Tracker Specification*, section 11). Software that does not write
LATENCY_LIMIT sees LATE set only when a latency exceeds 8,800 cycles.

Release 1.2 adds a speed grade of the block at 133 MHz with the function,
registers, ports, pins, pin order, outline and supply pins of release 1.1.
Either grade takes the same place in the chip. Release 1.3 is a low-power
layout of the 115 MHz block that replaces release 1.1 in the same place, at
26.13 mW against 29.44 mW. Release 1.4 is release 1.3 in a smaller outline
with new pin positions, for a chip that has less room for the block. Sections
1 to 7 give the 115 MHz grade, section 8 gives what differs for the 133 MHz
grade, section 9 what differs for release 1.3, section 10 what differs for
release 1.4 and section 11 what differs for releases 1.2.1 and 1.4.1, which
hold the sweep timer at its maximum.

The figures in these notes come from run int-1 unless another run is named.
Run int-1 is a sign-off run on the routed layout of the clock-gated design
(commit 4f7f580). It ran every check of sign-off except lock, design, bench,
coverage, mutants, DRC, LVS, rebuilt and record. The hand-off views below
were built from that same layout.

2 Hand-off views
================

2.1 Views
---------

Each release has a hand-off folder of its own. ``make handoff-1.0`` builds the
views of the released layout into ``build/handoff/``, ``make handoff-1.1``
those of the release 1.1 ECO layout into ``build/r1.1/handoff/``, ``make
handoff-1.2`` those of the 133 MHz grade into ``build/g133/handoff/``, and
``make handoff`` builds all three. The abstract and the two timing models of
each release are also committed, in ``views/1.0/``, ``views/1.1/`` and
``views/1.2/`` (``make views-1.0`` and the like copy them there), and the
rebuilt check of each release's sign-off configuration fails when a committed
copy differs from the one just built. The GDS, netlist, parasitics and
constraints are not committed and are rebuilt by the hand-off target. Each
folder holds the views below.

==========  ===========================  ======================  =========
View        File                         Corner or mode          Committed
==========  ===========================  ======================  =========
GDS         ``cir_tracker.gds``          All                     No
LEF         ``cir_tracker.lef``          All                     Yes
Liberty     ``cir_tracker_slow.lib``     Slow, 1.08 V, 125 C     Yes
Liberty     ``cir_tracker_fast.lib``     Fast, 1.32 V, -40 C     Yes
Netlist     ``cir_tracker.v``            All                     No
SPEF        ``cir_tracker_slow.spef``    Slow, 1.08 V, 125 C     No
SPEF        ``cir_tracker_fast.spef``    Fast, 1.32 V, -40 C     No
SDC         ``cir_tracker.func.sdc``     Mode func               No
SDC         ``cir_tracker.shift.sdc``    Mode shift              No
Manifest    ``MANIFEST.csv``             All                     No
==========  ===========================  ======================  =========

The GDS is the routed layout merged with the GDS of the standard cells and
SRAMs, with the fill of section 7 added. The netlist is the routed netlist
with the clock trees, the scan chains and the ``scan_en`` tree. Each SPEF
comes from the extraction of section 2.3, and each timing model is written
from the SPEF of its own corner. The manifest lists each view with its
corner, its SHA-256 checksum and the commit that it was built at.

The figures of sections 2.3 and 2.4 come from run handoff-1, which is ``make
handoff-1.0``, ``make check-views-1.0`` and ``make check-views-fails-1.0`` on
the released layout, against the output of run signoff-3 on the same final
DEF. The views of release 1.1 were built and checked by the same targets in
run signoff-6, against that run's sign-off of the 1.1 layout, and passed with
the same tolerance. The figures here are those of release 1.0.

2.2 Abstract
------------

The abstract has the size of the die and its origin at the south-west corner.
It holds 359 pins. Of the 357 signal pins, 169 are inputs and 188 outputs, and
each is a single rectangle on the die edge, 0.2 um wide and 0.72 um deep.
126 signal pins are on Metal2 (north edge), 159 on Metal3 and 72 on Metal5
(west and east edges). The supply pins VDD and VSS are on TopMetal1
(section 6). Metal1 to TopMetal1 are obstructed over the whole die, so the
chip crosses the block on TopMetal2 only.

2.3 Parasitics and timing models
--------------------------------

Before its views are built, each layout is extracted again with sign-off's
rules and corners, into a folder of its own (``build/extract/`` for release
1.0 and ``build/r1.1/extract/`` for release 1.1). The extraction takes the
kit's OpenRCX rules and the cut-layer resistance of the technology LEF. The
layout stages give the via layers a tenth of that resistance for the router's
estimates, and the database keeps those values, so the LEF's values are set
again before extracting. The kit's rules hold a single nominal corner.
Sign-off makes its slow and fast corners from it by scaling every capacitance,
coupling included, by 1.12 and 0.88, with the resistance as extracted. The
hand-off SPEFs are scaled in the same way, keep a capacitance unit of 1 pF and
state the scale in a comment below it.

The totals of the release 1.0 SPEFs are compared below with sign-off's
parasitics of run signoff-3 and with the SPEF of the final stage, from which
the views of the 1.0 release were written. They are summed over the 31,917
nets that all three hold. The hand-off SPEFs also hold the 38 stubs of the
unread AXI inputs, with 4.3 fF in all.

=======================  ============  ============  ==========
Parasitics               C slow (pF)   C fast (pF)   R (kohm)
=======================  ============  ============  ==========
Hand-off, handoff-1      285.61        224.41        5,594
Sign-off, signoff-3      276.92        217.58        5,614
Final stage              255.01        255.01        1,287
=======================  ============  ============  ==========

The resistance agrees with sign-off's to 0.4%, in total and on the median
net. That of the final stage was 0.23 times sign-off's in total and 0.16
times on the median net. The capacitance
is 3.1% above sign-off's in total and 7% on the median net, most on short
nets. This is the difference between the router's extraction and sign-off's
at the same rules and settings. A few nets at the slow corner are listed
below.

===============  ================  ================  =================  =================
Net              C hand-off (fF)   C sign-off (fF)   R hand-off (ohm)   R sign-off (ohm)
===============  ================  ================  =================  =================
``smp_valid``    18.40             17.99             214.5              214.9
``est_data[3]``  12.97             12.69             152.7              153.2
``pt_in[18]``    7.60              7.42              66.6               66.7
``clk``          18.48             17.71             217.1              217.3
===============  ================  ================  =================  =================

Each model is written at its corner from the routed layout, the SPEF of that
corner and the constraints of mode func, with the standard-cell and SRAM
libraries of that corner alone. The driving cells are left out of the
constraints, so that the chip's drivers are added once. Inputs carry
setup and hold arcs, and outputs carry clock-to-output arcs, all counted from
the ``clk`` or ``aclk`` pin with the block's clock trees inside the arcs. At
the fast corner the SRAM timing comes from the kit's only fast data, which is
at -55 C, while the standard cells are at -40 C.

The models have the following limits.

* They cover mode func only. Scan shift at the chip is timed on the netlist
  with the SPEFs and the constraints of mode shift.
* ``scan_out`` carries clock-to-output arcs from the last flip-flop of each
  chain (``aclk`` for ``scan_out[7]``, ``clk`` for the others). The block's
  constraints bound that wire only by a maximum delay of one ``clk`` period
  in mode func (8.695 ns, or 7.5 ns in the 133 MHz grade), so the arcs bind
  tighter than the block's constraints.
* ``rst_n``, ``aresetn`` and ``scan_in``, which the constraints bound by a
  maximum delay without a hold check (*CIR Tracker Interface*, section 2),
  appear as setup arcs to ``clk`` or ``aclk``.
* ``scan_en`` and ``test_mode`` have no arcs, because mode func holds them
  at 0.
* The area attribute (2,305,926 um2) is that of the placed cells. The area of
  the die is given by the abstract.
* The models rest on the hand-off extraction, whose capacitance is 3% above
  sign-off's. In run handoff-1 they read port slacks up to 0.067 ns below
  sign-off's and up to 0.024 ns above (section 2.4).

2.4 Checks of the views
-----------------------

``make check-views-1.0`` and ``make check-views-1.1`` hold each release's
abstract and models to its final layout and to the port slacks of its
sign-off run, which ``VIEWS_SIGNOFF_1.0`` and ``VIEWS_SIGNOFF_1.1`` name. The
abstract is read against the final DEF for its outline, the name, direction
and use of each pin, the layer and position of each signal pin, the supply
pin shapes and the obstructions. For the models, a top level that
instantiates the block is timed with each model under the constraints of mode
func, and the slack of each budgeted port is compared with sign-off's at the
same corner, both ways.

Sign-off gives the worst path of each endpoint only. For an output, that
path is the port's own worst path. For an input it is so where no other
start is worse at the endpoint of the input's worst path, which the check
finds by timing the layout with the hand-off SPEF. Where another start is
worse there, sign-off has no figure for that path, and the input's figure
belongs to a better path. Such an input is held to no more than its figure plus the
bound, and to no less than the slack that sign-off gives at that endpoint
less the bound, because no path to that endpoint has a smaller slack.

The bound is 1% of the ``clk`` period, 0.087 ns. It was derived from the
differences of run handoff-1. In a trial on the same layout, models written
from sign-off's own parasitics gave its port slacks to within 0.008 ns.
Written from the hand-off SPEFs, the models read up to 0.067 ns lower (slow
corner, setup of ``axi_araddr[3]``) and up to 0.024 ns higher (slow corner,
hold of ``est_last``). The bound leaves 0.020 ns above the largest
difference for the 1.1 layout. The views of the 1.0 release were held to 2% of the period,
0.174 ns, and on inputs only where the model read higher.

The check of run handoff-1 passed all items. Its timing lines are listed
below.

::

    PASS lib_pins_slow      357 ports of cir_tracker as in the DEF
         slow setup inputs  97 against their figure, -0.067 ns at axi_araddr[3] to +0.005 ns at pt_in[18]
         slow setup outputs 180 against their figure, -0.029 ns at est_last to -0.004 ns at axi_rdata[19]
         slow setup inputs   20 held above another start's slack at their worst endpoint, least -0.062 ns at axi_araddr[7] (axi_araddr[2], axi_araddr[4], axi_araddr[5], axi_araddr[6], ...)
         slow hold  inputs 113 against their figure, -0.016 ns at pt_in[18] to +0.012 ns at axi_araddr[6]
         slow hold  outputs 180 against their figure, +0.001 ns at axi_rdata[14] to +0.024 ns at est_last
         slow hold  inputs    4 held above another start's slack at their worst endpoint, least +0.015 ns at axi_araddr[5] (axi_araddr[2], axi_araddr[3], axi_araddr[4], axi_araddr[5])
    PASS timing_slow        port slacks within 0.087 ns of sign-off's slow_1p08V_125C in mode func, both ways
    PASS lib_pins_fast      357 ports of cir_tracker as in the DEF
         fast setup inputs  97 against their figure, -0.025 ns at axi_araddr[3] to +0.003 ns at pt_in[18]
         fast setup outputs 180 against their figure, -0.011 ns at est_last to -0.001 ns at axi_rdata[14]
         fast setup inputs   20 held above another start's slack at their worst endpoint, least -0.023 ns at axi_araddr[7] (axi_araddr[2], axi_araddr[4], axi_araddr[5], axi_araddr[6], ...)
         fast hold  inputs 112 against their figure, -0.007 ns at pt_in[18] to +0.003 ns at axi_wdata[0]
         fast hold  outputs 180 against their figure, -0.000 ns at axi_rdata[19] to +0.008 ns at est_last
         fast hold  inputs    5 held above another start's slack at their worst endpoint, least +0.006 ns at axi_araddr[5] (axi_araddr[2], axi_araddr[3], axi_araddr[4], axi_araddr[5], ...)
    PASS timing_fast        port slacks within 0.087 ns of sign-off's fast_1p32V_m40C in mode func, both ways

The differences of the ports with a figure of their own are listed below as
the model's slack less sign-off's, in ns. The views of the 1.0 release, from
the final stage's SPEF, are judged in the same way for comparison. The 38
unread AXI input bits have no path in either.

=======  ======  ======  ==================  ==================
Ports    Check   Corner  Run handoff-1       Views of 1.0
=======  ======  ======  ==================  ==================
Inputs   Setup   Slow    -0.067 to +0.005    -0.012 to +0.119
Inputs   Hold    Slow    -0.016 to +0.012    -0.081 to +0.015
Outputs  Setup   Slow    -0.029 to -0.004    -0.009 to +0.040
Outputs  Hold    Slow    +0.001 to +0.024    -0.035 to +0.008
Inputs   Setup   Fast    -0.025 to +0.003    -0.053 to +0.008
Inputs   Hold    Fast    -0.007 to +0.003    -0.008 to +0.039
Outputs  Setup   Fast    -0.011 to -0.001    -0.029 to 0.000
Outputs  Hold    Fast    0.000 to +0.008     0.000 to +0.014
=======  ======  ======  ==================  ==================

The views of the 1.0 release fail this check at the slow corner, where the
sample inputs read up to 0.119 ns high (setup of ``smp_valid``).

``make check-views-fails-1.0`` plants a pin moved by one track in the
abstract, the arcs of ``est_data[3]`` scaled by 1.25 in the slow model, the
setup arcs of ``smp_valid`` raised by 0.2 ns in the slow model, a fast model
cut in half, a missing sign-off run, a sign-off slack that is not a number and
a missing abstract. In run handoff-1 the check rejected each of them and
passed the unchanged views. The raised setup arcs read the setup slack of
``smp_valid`` 0.213 ns low (3.031 against 3.245 ns), which only the check
both ways catches. The check of the 1.0 release passed that fault.

3 Pins
======

3.1 Edges
---------

Pins are placed by interface on three edges, as listed below from the
abstract. Positions are pin centres in um from the south-west corner of the
die, y on the west and east edges and x on the north edge.

======  =====================================  =====  ===============  ====================
Edge    Ports                                  Pins   Layer            Centres (um)
======  =====================================  =====  ===============  ====================
West    ``smp_*``, ``dec_*``                   19     Metal3           y 764.82 to 785.82
West    ``pt_in``                              72     Metal3, Metal5   y 616.14 to 645.96
East    ``est_*``                              68     Metal3           y 666.54 to 802.62
East    ``pt_out``                             72     Metal3, Metal5   y 616.14 to 645.96
North   ``axi_*``, ``clk``, ``aclk``,          126    Metal2           x 1,652.64 to
        ``rst_n``, ``aresetn``, ``scan_en``,                           1,971.36
        ``test_mode``, ``scan_in``,
        ``scan_out``
South   None                                   0
======  =====================================  =====  ===============  ====================

The north pins lie in the gap east of the sample memory S0.

3.2 Pass-through order
----------------------

The pass-through pins follow one rule, which the floorplan keeps and its
check in CI confirms. ``pt_in[0]`` is at the south end of the group on the
west edge, and the bits rise northward one 0.42 um track apart to
``pt_in[71]`` at the north end. Even bits are on Metal3 and odd bits on
Metal5. ``pt_out`` is in the same order on the east edge, at the same
heights. Bit b lies at y = 616.14 + 0.42 b um on both edges, in line with the
30.24 um corridor that carries the bus across the block. The neighbours
should place their matching pins in the same order, so that no bit crosses
another at either edge.

Every bit is listed below, as ``make pin-table`` reads it from the committed
abstract.

.. include:: pass_through_pins.rst

4 Clocks
========

The block has two clock pins and no asynchronous clocks. Their requirements
are listed below.

+----------+------------+------------+------------------------------------------------+
| Pin      | Mode func  | Mode shift | Requirement                                    |
+==========+============+============+================================================+
| ``clk``  | 8.695 ns   | 40 ns      | Core clock of 115 MHz in mode func.            |
+----------+------------+------------+------------------------------------------------+
| ``aclk`` | 17.39 ns   | 40 ns      | In mode func, ``clk`` divided by two in a      |
|          |            |            | flip-flop on ``clk``. In both modes each       |
|          |            |            | rising edge of ``aclk`` must reach its pin     |
|          |            |            | 0.14 to 0.45 ns after the rising edge of       |
|          |            |            | ``clk`` that it follows reaches the ``clk``    |
|          |            |            | pin.                                           |
+----------+------------+------------+------------------------------------------------+

The constraints model the window as a source latency of ``aclk``, 0.14 ns
early and 0.45 ns late, and the paths between the domains are closed as
synchronous paths against it. An ``aclk`` that arrives outside the window, or
that is made in any other way than by dividing ``clk``, breaks timing between
the domains.

Inside the block the window is kept by delay cells at the root of the
``aclk`` tree, 8 in this layout. They are added until the mean insertion delay
of the 30 ``aclk`` registers that exchange data with ``clk`` equals that of
the 128 ``clk`` registers on the other side, at the slow corner only. The
arrivals at these boundary registers, from the clock report of the final
stage with its extracted wires, are listed below.

======  ==============  ===============  ==========  =====================
Corner  clk mean (ns)   aclk mean (ns)   Difference  aclk after clk (ns)
======  ==============  ===============  ==========  =====================
Slow    1.549           1.578            +0.029      0.169 to 0.479
Fast    0.685           0.674            -0.011      0.129 to 0.439
======  ==============  ===============  ==========  =====================

At sign-off in run int-1 the mean arrival over all flip-flops is 1.628 ns for
``clk`` and 1.876 ns for ``aclk`` at the slow corner, and 0.696 ns and
0.970 ns at the fast corner, where the ``aclk`` figures include the 0.295 ns
midpoint of its source latency. The port registers lie within 0.031 ns of the
mean of their clock, against a limit of 0.5 ns, and the worst clock-pin slew
is 64 ps at the typical corner.

5 Resets and test
=================

5.1 Resets
----------

``rst_n`` and ``aresetn`` are active low and can be asserted and released at
any time and in either order. Each passes through a synchronizer of two
flip-flops on its own clock, and in test mode each drives the reset pins of
its domain directly from the port. The constraints bound the wire from
``rst_n`` to its synchronizer to one ``clk`` period and that from ``aresetn``
to one ``aclk`` period (8.695 ns and 17.39 ns, or 7.5 ns and 15 ns in the
133 MHz grade), with no hold check. A core reset never disturbs the pass-through
bus. A core reset inside an estimate packet ends it without ``est_last``, so
the equalizer must discard a packet that it has not seen end. The outcome of
each reset is given in the *CIR Tracker Interface*, section 10.

5.2 Test mode and scan
----------------------

The test ports are listed below.

=============  ====  =====  =========================================================
Port           Dir   Width  Function
=============  ====  =====  =========================================================
``test_mode``  in    1      Bypasses the reset synchronizers and forces the enables
                            of the seven SRAMs off
``scan_en``    in    1      Shift enable of all flip-flops and test enable of all
                            clock gates
``scan_in``    in    8      Chain inputs
``scan_out``   out   8      Chain outputs
=============  ====  =====  =========================================================

``test_mode`` must be raised only while the tracker is idle and both streams
are quiet (*CIR Tracker Interface*, section 11). Scan shifts at 25 MHz, with
``clk`` and ``aclk`` both at 40 ns and ``aclk`` in the same window after
``clk`` as in mode func. The port budgets of mode shift are given in the
*CIR Tracker Interface*, section 2. The flip-flops form 8 chains (4,651 in
release 1.0, 4,681 in release 1.1), and chain i runs from ``scan_in[i]`` to
``scan_out[i]`` with no inversion. No chain mixes the two clocks. The chains
of each release's final layout are listed below.

=====  =========  ============  ============
Chain  Clock      Release 1.0   Release 1.1
=====  =========  ============  ============
0      ``clk``    654           654
1      ``clk``    654           654
2      ``clk``    655           655
3      ``clk``    654           654
4      ``clk``    655           655
5      ``clk``    654           657
6      ``clk``    655           655
7      ``aclk``   70            97
=====  =========  ============  ============

``scan_en`` reaches 4,720 enables, the 4,651 flip-flops and the 69 clock
gates (67 on ``clk``, 2 on ``aclk``), through a balanced tree of 677 buffers.
The tree is 5 buffers deep and no buffer drives more than 8 pins. The clock
gates wrap ``sg13g2_slgcp_1``, and ``scan_en`` holds all gates open while
it shifts.

These figures come from ``make check-scan`` on the final layout of run int-1,
which passed all items. The scan shift simulation of the routed netlist
(``make scan-shift``) shifted 719 bits through each chain at 40 ns and
returned all bits, with none wrong or unknown. In run int-1 mode shift has
+18.979 ns of setup slack at the slow corner and +0.049 ns of hold slack at
the fast corner.

6 Power
=======

The supply pins of the block, VDD and VSS, are TopMetal1 straps of 3.2 um that
run north-south. VDD and VSS alternate 37.8 um apart, so each net has a strap
at a pitch of 75.6 um. The full-height VDD straps are centred at x = 28.5 + 75.6 k um
from the west die edge and the VSS straps 37.8 um east of each. Short VDD
straps stand in the channels beside the SRAMs. The abstract holds 84 shapes of
VDD and 78 of VSS.

The chip's TopMetal2 grid runs east-west across the block and feeds it where
it crosses a TopMetal1 strap of the same net. The chip must place the block
so that its straps lie at the heights below, measured from the south die edge
with k counting from 0.

======  =========  ===================  ======  ===========
Net     Width      Strap centre y (um)  Straps  Feed points
======  =========  ===================  ======  ===========
VDD     10 um      26.46 + 75.6 k       17      456
VSS     10 um      64.26 + 75.6 k       16      416
======  =========  ===================  ======  ===========

The TopVia2 cuts at the crossings belong to the chip. The static IR drop
budget is shared between the levels, because their drops add. The block's
share is 3% per rail, analyzed with one ideal feed point at the centre of
each crossing. The drop of the chip grid down to the crossings is not part
of it and must be held within the chip's share.

The static drop of run int-1 is listed below. It is taken at the typical
corner (1.2 V) with the power of the sustained workload, 29.4 mW.

======  ================  ======================  =========================================
Net     Worst drop        Worst at (um)           Average drop
======  ================  ======================  =========================================
VDD     0.077% (0.92 mV)  1,990.5, 680.2          0.118 mV
VSS     0.081% (0.97 mV)  695.1, 608.8            0.116 mV
======  ================  ======================  =========================================

The worst VDD point lies at the output buffer of ``pt_out[52]`` at the east
core edge, and the worst VSS point at a repeater of the pass-through hop just
south of its corridor.

7 Fill and density
==================

The block is delivered filled. The fill is added to the merged GDS only, so
the DEF and the database hold none. It is drawn in rectangles that keep the
kit's spacings to all other shapes of their layer, and it leaves TopMetal2
to the chip. Where each layer is filled is listed below, with the fill's
share of the die in the layout of run int-1 and the global density of each
layer, drawn shapes and fill together, as the kit's density rules measured it
in run signoff-3. GatPoly, which is not filled, has 24.18% against a minimum
of 15%, and no 800 um window of any layer falls below its bound.

==========  ==============================  ================  ===========
Layer       Filled                          Fill of the die   Density
==========  ==============================  ================  ===========
Activ       Outside every cell and SRAM     4.88%             36.23%
Metal1      Outside the SRAMs               25.11%            48.72%
Metal2      Outside the SRAMs               28.26%            41.15%
Metal3      Outside the SRAMs               26.94%            41.92%
Metal4      Outside the SRAMs               30.23%            45.20%
Metal5      Everywhere                      37.22%            49.80%
TopMetal1   Everywhere                      34.72%            43.52%
TopMetal2   Not filled                      0%                0.00%
==========  ==============================  ================  ===========

Sign-off runs the kit's density rules in a second configuration with the same
limits. The global TopMetal2 density (rule TM2.c, at least 25%) stays open for
the block, because the block draws nothing on TopMetal2. The chip's straps of
section 6 cover 26% of the die.

8 Speed grade at 133 MHz
========================

8.1 Place in the chip
---------------------

The 133 MHz grade of release 1.2 is a new layout of the release 1.1 RTL in
the outline of release 1.1 (*CIR Tracker Specification*, section 12). Its
pins are copied shape for shape from the committed abstract of release 1.1,
and its power grid is built by the same script. The die, the pins with their
layers and positions, the pin order, the supply pins and the obstructions of
sections 2.2, 3 and 6 therefore hold for both grades. Either grade fits the
same place in the chip, under the same TopMetal2 straps, and the neighbours'
pins line up with both. The grade's sign-off compares its ports, pins, pin
order and outline with the final layout of release 1.1.

The pass-through pin table of section 3.2 is unchanged for the grade, and
``make pin-table-check`` holds it to the grade's built abstract as well. The
cells, wires, clock trees, scan chains and parasitics are the grade's own, so
its netlist, SPEFs and timing models belong to it alone.

8.2 Clocks
----------

The clocks of the grade are listed below.

+----------+------------+------------+------------------------------------------------+
| Pin      | Mode func  | Mode shift | Requirement                                    |
+==========+============+============+================================================+
| ``clk``  | 7.5 ns     | 40 ns      | Core clock of 133 MHz in mode func.            |
+----------+------------+------------+------------------------------------------------+
| ``aclk`` | 15.0 ns    | 40 ns      | ``clk`` divided by two in a flip-flop on       |
|          |            |            | ``clk``, in the window of section 4, 0.14 to   |
|          |            |            | 0.45 ns after the ``clk`` edge that it         |
|          |            |            | follows.                                       |
+----------+------------+------------+------------------------------------------------+

The chip's clock must be that of the grade that it places. The views and
port budgets of the 133 MHz grade are written for 7.5 ns, and the 115 MHz
grade is not timed at that period. Inside the block the ``clk`` tree of the
grade clocks the read ports of E0 and E1 early and the sample read registers
of capture late (*CIR Tracker Specification*, section 12.5). No port register
is moved by this.

The window is kept as in section 4, by 8 delay cells at the root of the
``aclk`` tree. The arrivals at the 130 ``clk`` and 47 ``aclk`` registers that
exchange data between the clocks, from the clock report of the final stage of
run g133-2, are listed below.

======  ==============  ===============  ==========  =====================
Corner  clk mean (ns)   aclk mean (ns)   Difference  aclk after clk (ns)
======  ==============  ===============  ==========  =====================
Slow    1.552           1.597            +0.044      0.184 to 0.494
Fast    0.685           0.681            -0.004      0.136 to 0.446
======  ==============  ===============  ==========  =====================

At sign-off in run record-1.2 the mean arrival over all flip-flops is
1.637 ns for ``clk`` and 1.897 ns for ``aclk`` at the slow corner, and
0.693 ns and 0.976 ns at the fast corner, where the ``aclk`` figures include
the 0.295 ns midpoint of its source latency. In mode func the port registers
lie within 0.069 ns of the mean of their clock, against a limit of 0.5 ns. In
mode shift the farthest is ``s0_q[7]`` of capture, 0.107 ns late because of
the planned skew, against a limit of 1.2 ns. The worst clock-pin slew is
77 ps at the typical corner.

8.3 Port budgets
----------------

Each budget of the grade keeps the share of the period that it has at
115 MHz, 0.8626, rounded up to 10 ps. The budgets are listed below, and the
*CIR Tracker Interface*, section 2, gives them with the rest of the port
constraints.

======================  =========  =======================
Ports                   Clock      Input and output (ns)
======================  =========  =======================
``smp_*``, ``dec_*``    clk        3.02 (input)
``est_*``               clk        3.76
``pt_in``, ``pt_out``   clk        4.06
``axi_*``               aclk       6.73
All, mode shift         40 ns      16.0
======================  =========  =======================

8.4 Hand-off views
------------------

``make handoff-1.2`` builds the views of section 2.1 for the grade into
``build/g133/handoff/``, written and checked with the grade's constraints,
and ``make views-1.2`` copies its abstract and timing models into
``views/1.2/``. The manifest also names the release, the speed grade and the
clock periods of its constraints. ``make check-views-1.2`` holds the views to
the grade's final layout and to the port slacks of its sign-off run, which
``VIEWS_SIGNOFF_1.2`` names. A bound of 1% of the period would be 0.075 ns,
only 0.008 ns over the differences of up to 0.067 ns in run handoff-1, so the
grade's bounds are set in ns on their own (*CIR Tracker Design Review*, R35).
A model may read a port slack up to 0.087 ns below sign-off's, as in 1.0 and
1.1, and up to 0.045 ns above. Each bound is 0.020 ns over the largest
difference seen on the final layouts of 1.0 and 1.1 and on the grade's first
routed layout, rounded up to 5 ps. The chip should keep these margins at the
grade's ports.

The views of the grade, built from the layout of run g133-2, were checked
against the sign-off of run record-1.2 on the same layout and passed all
items. They read port slacks up to 0.042 ns below sign-off's (setup of
``axi_araddr[7]`` and ``axi_awready`` at the slow corner) and up to 0.019 ns
above (hold of ``pt_out[22]`` at the slow corner). The timing lines of the
check are listed below.

::

    PASS lib_pins_slow      357 ports of cir_tracker as in the DEF
         slow setup inputs  97 against their figure, -0.042 ns at axi_araddr[7] to +0.013 ns at pt_in[8]
         slow setup outputs 180 against their figure, -0.042 ns at axi_awready to -0.005 ns at axi_rresp[1]
         slow setup inputs   30 held above another start's slack at their worst endpoint, least -0.011 ns at axi_araddr[5] (axi_araddr[2], axi_araddr[3], axi_araddr[4], axi_araddr[5], ...)
         slow setup 28 budgeted ports without a path in the layout or the model
         slow hold  inputs 123 against their figure, -0.023 ns at pt_in[8] to +0.014 ns at axi_wvalid
         slow hold  outputs 180 against their figure, +0.001 ns at axi_rresp[1] to +0.019 ns at pt_out[22]
         slow hold  inputs    4 held above another start's slack at their worst endpoint, least +0.033 ns at axi_araddr[7] (axi_araddr[2], axi_araddr[3], axi_araddr[4], axi_araddr[7])
         slow hold  28 budgeted ports without a path in the layout or the model
         slow clk reference u_lanes.g_lane[4].u_lane.prod[16]$_DFF_PP0_/CLK at 1.587 to 1.755 ns
         slow aclk reference u_regs.write_word[4]$_DFFE_PP0P_/CLK at 1.680 to 2.152 ns
    PASS timing_slow        port slacks within 0.087 ns below and 0.045 ns above sign-off's slow_1p08V_125C in mode func
    PASS lib_pins_fast      357 ports of cir_tracker as in the DEF
         fast setup inputs  97 against their figure, -0.016 ns at axi_araddr[7] to +0.007 ns at pt_in[8]
         fast setup outputs 180 against their figure, -0.013 ns at axi_awready to -0.001 ns at axi_rresp[1]
         fast setup inputs   30 held above another start's slack at their worst endpoint, least -0.005 ns at axi_araddr[5] (axi_araddr[2], axi_araddr[3], axi_araddr[4], axi_araddr[5], ...)
         fast setup 28 budgeted ports without a path in the layout or the model
         fast hold  inputs 122 against their figure, -0.010 ns at pt_in[8] to +0.005 ns at axi_wvalid
         fast hold  outputs 180 against their figure, +0.000 ns at axi_rresp[1] to +0.009 ns at pt_out[22]
         fast hold  inputs    5 held above another start's slack at their worst endpoint, least +0.003 ns at axi_araddr[7] (axi_araddr[2], axi_araddr[4], axi_araddr[6], axi_araddr[7], ...)
         fast hold  28 budgeted ports without a path in the layout or the model
         fast clk reference u_capture.d0_wdata[11]$_DFF_PP0_/CLK at 0.670 to 0.741 ns
         fast aclk reference u_regs.cfg_latency_limit[10]$_DFFE_PP0P_/CLK at 0.793 to 1.172 ns
    PASS timing_fast        port slacks within 0.087 ns below and 0.045 ns above sign-off's fast_1p32V_m40C in mode func

``make check-views-fails-1.2`` plants the faults of section 2.4 and, beside
them, a fault just beyond each bound and one just inside both, which must
pass. On the same views and sign-off run the check rejected every fault,
among them setup slacks read 0.092 ns low (``smp_valid``) and 0.050 ns high
(``dec_valid``) at the slow corner, and passed the unchanged views and the
fault inside both bounds.

8.5 Power and IR drop
---------------------

The grade's power is simulated at 7.5 ns. The locked sustained workload runs
16% faster than the ATSC symbol rate at that clock, so its power is an upper
bound. It was estimated at 34.1 mW at the typical corner, the 29.4 mW of
section 6 scaled by the frequency, and sign-off measured 34.16 mW in run
record-1.2. At the grade's own symbol rate of 12.39 cycles a symbol the power
is 31.22 mW (run sustained-133-1). The feed points, the straps and the
block's share of 3% per rail are those of section 6.

The static drop was expected near 0.09% per rail. The drop of run
record-1.2, taken at the typical corner with the power of the locked
workload, is listed below.

======  ================  ======================  ============
Net     Worst drop        Worst at (um)           Average drop
======  ================  ======================  ============
VDD     0.088% (1.06 mV)  1,986.2, 582.3          0.139 mV
VSS     0.058% (0.70 mV)  541.5, 608.8            0.137 mV
======  ================  ======================  ============

The drop on VDD grew about in proportion to the power, and the worst point
lies at the output buffer of ``pt_out[15]`` at the east core edge. The drop
on VSS fell below that of 1.1. Its worst point is again a repeater of the
pass-through hop just south of its corridor, 154 um west of the one in 1.1.

8.6 Scan
--------

Scan shifts as in section 5.2, at 25 MHz with 16 ns budgets. The grade's
4,681 flip-flops are stitched again by location into 8 chains, 7 on ``clk``
and one on ``aclk``. The chains of the grade's final layout are listed below
beside those of release 1.1.

=====  =========  ============  ============
Chain  Clock      Release 1.1   133 MHz
=====  =========  ============  ============
0      ``clk``    654           654
1      ``clk``    654           655
2      ``clk``    655           655
3      ``clk``    654           655
4      ``clk``    655           655
5      ``clk``    657           655
6      ``clk``    655           655
7      ``aclk``   97            97
=====  =========  ============  ============

The ``scan_en`` tree is built again by the same rules. It reaches 4,750
enables, the 4,681 flip-flops and the 69 clock gates, through 682 buffers,
5 deep, and no buffer drives more than 8 pins. These figures come from ``make
GRADE=133 check-scan`` on the final layout of run g133-2, which passed all
items. In run record-1.2 mode shift has +19.368 ns of setup slack at the slow
corner and +0.047 ns of hold slack at the fast corner. The scan shift
simulation of the grade's routed netlist passed in run signoff-7, with every
chain shifted at 40 ns and no wrong or unknown bit.

9 Low-power revision (release 1.3)
==================================

9.1 Place in the chip
---------------------

Release 1.3 is a low-power layout of the 115 MHz block (*CIR Tracker
Specification*, section 13), and it replaces release 1.1 in the same place
with no change around it. Its function, registers and cycles at the ports,
clocks, port budgets, die, pins with their layers and positions, pin order,
supply pins and TopMetal2 keep-out are those of release 1.1, so sections 1 to
7 hold for it. Its pins are copied shape for shape from the 1.1 abstract, and
its sign-off compares its ports, pins, pin order and outline with the 1.1
final layout. ``make pin-table-check`` holds the pass-through pin table of
section 3.2 to its built abstract. Its cells, wires, clock trees, scan chains
and parasitics are its own, so its netlist, SPEFs and timing models belong to
it alone.

9.2 Power and IR drop
---------------------

The power on the locked workload at the typical corner is 26.13 mW, against
29.44 mW in release 1.1 (run record-1.3). By class it is 4.88 mW in the clock
network, 13.93 mW in flip-flops, 5.53 mW in logic and 1.79 mW in the SRAMs.
The static drop of the same run, fed at the 456 VDD and 416 VSS points of
section 6, is listed below.

======  ================  ======================
Net     Worst drop        Worst at (um)
======  ================  ======================
VDD     0.085% (1.02 mV)  1,984.3, 582.1
VSS     0.060% (0.71 mV)  626.4, 608.8
======  ================  ======================

The worst point on VDD lies at the east core edge beside the pass-through's
output buffers, as in the 133 MHz grade, and on VSS at a repeater of the
pass-through hop. ``make REVISION=lp power-sources-check`` holds the feed
points to the release's own final layout.

9.3 Clocks and views
--------------------

The clock trees of release 1.3 use smaller buffers, so its insertion delay
is longer than that of release 1.1. In the final stage of run lp-2 the mean
arrival at the flip-flops is 1.751 ns for ``clk`` and 1.728 ns for ``aclk``
at the slow corner (1.562 and 1.617 ns in 1.1), and 0.741 and 0.735 ns at the
fast corner. The port registers lie within 0.064 ns of the mean of their
clock, and at the boundary registers ``aclk`` arrives 0.111 to 0.421 ns after
``clk`` at the slow corner and 0.129 to 0.439 ns at the fast corner, the
window of section 4 included. The timing models carry these delays, so a
chip that times the block from its views needs no other change.

``make handoff-1.3`` builds the views of section 2.1 into
``build/lp/handoff/``, and ``make views-1.3`` copies the abstract and timing
models into ``views/1.3/``. The manifest names release 1.3 and the 115 MHz
clocks. ``make check-views-1.3`` holds the views to the release's final
layout and to the port slacks of its sign-off run, within 0.087 ns below and
0.055 ns above. Each bound is 0.020 ns over the largest difference seen on
the final layouts of 1.0, 1.1 and 1.2 and a first layout of the 1.1 RTL by
the release's flow, rounded up to 5 ps. The views of run lp-2, checked
against the sign-off of run record-1.3, read port slacks up to 0.041 ns below
sign-off's and up to 0.035 ns above, both at ``pt_out[38]`` at the slow
corner (setup and hold).

9.4 Scan
--------

The 4,704 flip-flops of release 1.3, 23 more than in 1.1, are stitched by
location into seven chains of 658 or 659 on ``clk`` and one of 97 on
``aclk``. ``scan_en`` reaches 4,797 enables (4,704 flip-flops and 93 clock
gates) through 688 repeaters, 5 deep, and every new gate takes ``scan_en`` as
its test enable. These figures come from ``make REVISION=lp check-scan`` on
the final layout of run lp-2, which passed all items.

10 Compact outline (release 1.4)
================================

10.1 Place in the chip
----------------------

Release 1.4 is release 1.3 in a smaller outline, for a chip floorplan that has
less room for the block (*CIR Tracker Specification*, section 14). It replaces
release 1.3, or release 1.1, in the chip. Its function, registers and cycles
at the ports, clocks, modes, port budgets and TopMetal2 keep-out are those of
release 1.3, and its supply pins are TopMetal1 straps as in section 6. Every
pin keeps its edge, its layer and its place in the order along that edge, and
the pass-through keeps its bit order. The outline, the pin positions and the
abstract are new. The die is 1,779.36 x 1,122.66 um (1,997,616 um2) around a
core of 1,760.16 x 1,099.98 um (1.600:1), against 2,001.12 x 1,262.52 um in
releases 1.0 to 1.3. The abstract has the form of section 2.2 at the new size,
with 359 pins and the same obstructions. The rest of sections 1 to 7 holds for
it, with the figures of its own layout where this section gives them. Its
cells, wires, clock trees, scan chains and parasitics are its own, so all of
its views belong to it alone.

The layout of run compact-2 passed sign-off's main configuration in run
record-1.4 with SIGNOFF PASS, at +1.233 ns of setup slack at the slow corner
and +0.073 ns of hold slack at the fast corner. Its fill and the density
configuration are given in section 10.6. In the same run the sustained
workload gives 837 cycles a sweep, 8,502 cycles of update latency and no
missed update, as in release 1.3.

To use release 1.4 in place of release 1.3, the chip changes the following.
Nothing changes in the function or in the timing budgets at the ports.

* The block's place and outline in the chip floorplan. The origin of the
  abstract is at the south-west corner of the die, as before.
* The routes to the pins, whose positions are given in section 10.2.
* The chip's TopMetal2 grid over the block. Its straps keep the width, the
  pitch of 75.6 um and the heights of section 6 from the south die edge, so
  15 VDD straps (k = 0 to 14) and 14 VSS straps (k = 0 to 13) cross the
  smaller die. The next VSS strap would lie on the north die edge and is not
  counted.
* The feed points. The block's TopMetal1 straps keep the x positions of
  section 6 from the west die edge up to x = 1,767.30 um, and three VDD straps
  are added over the turned tap store at x = 1,673.86, 1,708.38 and
  1,748.40 um. The abstract holds 84 shapes of VDD and 72 of VSS. The 412 VDD
  and 331 VSS feed points, where a chip strap crosses a TopMetal1 strap of the
  same net, are listed in ``signoff/cir_tracker_compact.power.toml``.
* The views. The abstract and timing models are taken from ``views/1.4/``,
  and the GDS, netlist, SPEFs and constraints from ``make handoff-1.4``
  (section 10.4).

10.2 Pin positions
------------------

The pins keep the layers and shapes of section 2.2, at the positions listed
below by edge from the abstract of release 1.4, beside those of release 1.3.
Positions are pin centres in um from the south-west corner of the die, y on
the west and east edges and x on the north edge.

======  ========================  =====  ==============  ======================  ======================
Edge    Ports                     Pins   Layer           Release 1.3             Release 1.4
======  ========================  =====  ==============  ======================  ======================
West    ``smp_*``, ``dec_*``      19     Metal3          y 764.82 to 785.82      y 695.10 to 716.10
West    ``pt_in``                 72     Metal3, Metal5  y 616.14 to 645.96      y 546.42 to 576.24
East    ``est_*``                 68     Metal3          y 666.54 to 802.62      y 596.82 to 732.90
East    ``pt_out``                72     Metal3, Metal5  y 616.14 to 645.96      y 546.42 to 576.24
North   AXI, clocks, resets,      126    Metal2          x 1,652.64 to 1,971.36  x 1,629.12 to 1,749.12
        test and scan
South   None                      0
======  ========================  =====  ==============  ======================  ======================

The pass-through corridor stays at the core's mid-height, now from y = 546.21
to 576.45 um, and every west and east pin lies 69.72 um south of its position
in release 1.3, at the same offset from the corridor. The pass-through keeps
the rule of section 3.2 at the new heights. ``pt_in[0]`` and ``pt_out[0]``
are at y = 546.42 um and bit 71 at y = 576.24 um, one 0.42 um track apart, so
bit b lies at y = 546.42 + 0.42 b um on both edges, with even bits on Metal3
and odd bits on Metal5. The pass-through pin table of section 3.2 gives the
order of the bits, and its positions are those of releases 1.0 to 1.3. The
126 north pins stand 0.96 um apart (two Metal2 tracks), all on Metal2, in the
gap east of S0.

``make REVISION=compact pin-order-check`` holds the built abstract to the
committed abstract of release 1.3, edge by edge and bit by bit. On the
abstract of run compact-2, which equals the committed one, it passed as
below.

::

    pin_order: west   91 pins in the reference order
    pin_order: east   140 pins in the reference order
    pin_order: north  126 pins in the reference order
    pin_order: south  0 pins in the reference order
    pin_order: pass-through pt_in and pt_out, bit 0 south to bit 71 north, 0.42 um apart on the reference's layers
    pin_order: PASS build/compact/handoff/cir_tracker.lef keeps the pin order of views/1.3/cir_tracker.lef

Every pin is listed below by edge, as ``make REVISION=compact pin-positions``
reads it from the built abstract. Neighbouring pins that carry consecutive
bits of one port share a row, which names the bits in the order of their
positions, south to north on the west and east edges and west to east on the
north edge.

.. include:: pin_positions_compact.rst

10.3 Power and IR drop
----------------------

The power on the locked workload at the typical corner is 26.13 mW in run
record-1.4, within the bound of 26.5 mW, against 26.13 mW in release 1.3 (run
record-1.3). It is listed by class below.

===============  ==============  ==============
Class            Release 1.3     Release 1.4
===============  ==============  ==============
Clock network    4.880 mW        4.751 mW
Flip-flops       13.931 mW       14.100 mW
Logic            5.532 mW        5.489 mW
SRAMs            1.788 mW        1.788 mW
Total            26.131 mW       26.128 mW
===============  ==============  ==============

The clock network draws 0.13 mW less than in release 1.3 and the flip-flops
0.17 mW more, which was not analyzed further. The static drop of run
record-1.4, fed at the 412 VDD and 331 VSS points of section 10.1, is listed
below beside the worst drop of release 1.3.

======  ==================  ======================  ================
Net     Worst drop          Worst at (um)           Release 1.3
======  ==================  ======================  ================
VDD     0.0515% (0.618 mV)  664.3, 431.4            0.085% (1.02 mV)
VSS     0.0518% (0.621 mV)  1,768.8, 608.8          0.060% (0.71 mV)
======  ==================  ======================  ================

The worst point on VDD lies at a buffer of the ``clk`` tree
(``clkbuf_1_0__f_clk``), and on VSS at the output buffer of ``est_last`` at
the east core edge. ``make REVISION=compact power-sources-check`` holds the
feed points to the release's own final layout.

10.4 Clocks and views
---------------------

The clock trees of release 1.4 are built by the rules of release 1.3. At
sign-off in run record-1.4 the mean arrival over all flip-flops is 1.770 ns
for ``clk`` and 1.958 ns for ``aclk`` at the slow corner, and 0.711 ns and
0.995 ns at the fast corner, where the ``aclk`` figures include the 0.295 ns
midpoint of its source latency. The port registers lie within 0.096 ns of the
mean of their clock, against a limit of 0.5 ns, and the worst clock-pin slew
is 64 ps at the typical corner. In the final stage of run compact-2, ``aclk``
arrives at the boundary registers 0.090 to 0.400 ns after ``clk`` at the slow
corner and 0.099 to 0.409 ns at the fast corner, the window of section 4
included (0.111 to 0.421 ns and 0.129 to 0.439 ns in release 1.3). The timing
models carry these delays, so a chip that times the block from its views
needs no other change.

``make handoff-1.4`` builds the views of section 2.1 into
``build/compact/handoff/``, and ``make views-1.4`` copies the abstract and
timing models into ``views/1.4/``. The manifest names release 1.4 and the
115 MHz clocks. In run record-1.4 the committed abstract and models equal
those built from the layout of run compact-2. ``make check-views-1.4`` holds
the views to the release's final layout and to the port slacks of its
sign-off run, with the bounds of release 1.3, 0.087 ns below and 0.055 ns
above. The views of run compact-2, checked against the sign-off of run
record-1.4, passed all items. They read port slacks up to 0.041 ns below
sign-off's (setup of ``axi_arready`` at the slow corner) and up to 0.023 ns
above (hold of ``axi_awvalid`` at the slow corner). ``make
check-views-fails-1.4`` rejected every planted fault on the same views, among
them setup slacks read 0.092 ns low (``smp_valid``) and 0.060 ns high
(``dec_valid``) at the slow corner, and passed the unchanged views and a fault
inside both bounds.

10.5 Scan
---------

The 4,704 flip-flops of release 1.4 are stitched by location into 8 chains,
7 on ``clk`` and one on ``aclk``, of the same lengths as in release 1.3. The
chains of both final layouts are listed below.

=====  =========  ============  ============
Chain  Clock      Release 1.3   Release 1.4
=====  =========  ============  ============
0      ``clk``    658           658
1      ``clk``    658           658
2      ``clk``    658           658
3      ``clk``    658           658
4      ``clk``    658           658
5      ``clk``    658           658
6      ``clk``    659           659
7      ``aclk``   97            97
=====  =========  ============  ============

``scan_en`` reaches 4,797 enables (4,704 flip-flops and 93 clock gates)
through 688 repeaters, 5 deep, and no repeater drives more than 8 pins. These
figures come from ``make REVISION=compact check-scan`` on the final layout of
run compact-2, and from the same check on that of run lp-2, both of which
passed all items. In run record-1.4 mode shift has +18.293 ns of setup slack
at the slow corner and +0.073 ns of hold slack at the fast corner.

10.6 Fill and density
---------------------

Release 1.4 is filled as in section 7, except that Metal2 and Metal3 keep
the kit's least fill spacings, 0.42 um to other shapes and between fill
shapes, in place of 0.6 um (*CIR Tracker Specification*, section 14.8). With
0.6 um the smaller die reached only 34.7% on both layers, below the kit's
minimum of 35%. The fill's share of the die and the global density of each
metal layer, drawn shapes and fill together, are listed below as measured
with KLayout on the GDS of release 1.4.

==========  ==============================  ================  ===========
Layer       Filled                          Fill of the die   Density
==========  ==============================  ================  ===========
Metal1      Outside the SRAMs               19.02%            45.95%
Metal2      Outside the SRAMs, 0.42 um      22.27%            38.39%
Metal3      Outside the SRAMs, 0.42 um      19.49%            38.57%
Metal4      Outside the SRAMs               23.64%            41.90%
Metal5      Everywhere                      29.13%            44.42%
TopMetal1   Everywhere                      33.60%            43.21%
==========  ==============================  ================  ===========

The Activ fill covers 5.70% of the die, and TopMetal2 is not filled. In run
record-1.4 the density configuration, on the GDS with the 0.6 um fill, failed
the global minimum of Metal2 and Metal3 (M2.j, M3.j) beside the pending TM2.c.
Run again on the GDS with the dense fill, it ended with its DRC check open on
TM2.c alone, with Metal2 at 38.39% and Metal3 at 38.57% of the die (run
density-1.4, which ran that check alone).

With the fill counted as grounded metal on the routed layout of run compact-2
(run fill-1.4), the wire capacitance at the typical corner rises from 244.8 to
278.7 pF (13.85%, against 12.55% with the 0.6 um fill). The worst slack falls
to +1.222 ns for setup (reads of E0 and E1) and +0.059 ns for hold
(pass-through and ports). The largest loss at one endpoint is 0.466 ns, at
the enable of a capture clock gate, whose group keeps +1.620 ns.

11 Saturating sweep timer (releases 1.2.1 and 1.4.1)
====================================================

11.1 Place in the chip
----------------------

Release 1.2.1 is release 1.2, and release 1.4.1 release 1.4, with a sweep
timer that holds at its maximum (*CIR Tracker Specification*, section 15), so
that SWEEP_MAX keeps a long stalled sweep as the *CIR Tracker Interface*,
section 7.7, gives it. Nothing else changes at the ports or in the
registers. Each takes its base's place in the chip with no
change around it: the outline, pins, pin order, supply pins, obstructions and
feed points are the base's, and the abstract equals the base's but for its
first line. Sections 8 and 10 hold for them with the figures given here.

Each layout is its base's routed layout with the sweep timer's logic replaced
by an ECO, 51 cells added in release 1.2.1 and 55 in release 1.4.1, and 45
released gates removed in both. No released cell moved or changed size, the
scan chains and clock trees are the base's, and the supply wiring equals the
base's.

11.2 Views
----------

``make handoff-1.2.1`` and ``make handoff-1.4.1`` build the views of section
2.1 from the ECO layouts into ``build/g133/mend/handoff/`` and
``build/compact/mend/handoff/``, and the abstracts and timing models are
committed in ``views/1.2.1/`` and ``views/1.4.1/``. The manifests name the
release and its clocks. The timing models are rebuilt from the ECO layout's
own extraction, and ``make check-views-1.2.1`` and ``make check-views-1.4.1``
hold them to the layout and to the port slacks of the release's sign-off run
with the bounds of its base.

12 Open items
=============

The following items remain open at hand-off, each with its reason.

* The global TopMetal2 density (TM2.c) is met only with the chip's grid over
  the block, because TopMetal2 belongs to the chip.
* The SPEFs and timing models come from the router's extraction with
  sign-off's rules and RC corners. Their port slacks are held to sign-off's
  within 0.087 ns both ways (section 2.4), so the chip should keep that margin
  at the block's ports.
* The ``aclk`` delay cells are matched at the slow corner only. The fast
  corner follows within 0.011 ns in this layout, but nothing holds it there.
* Hold is thin at the fast corner. In run int-1 the worst hold slack is
  +0.049 ns at the output ``axi_rdata[22]`` and +0.062 ns from ``pt_in[18]``
  to its register, so the chip's skew and uncertainty at these ports must
  stay small.
* The IR drop is static, at the typical corner and the workload's average
  power, with ideal feed points. The slow corner, dynamic drop, the
  resistance of the chip grid and current density were not analyzed.
* Test mode has a defined outcome only while the tracker is idle.
* Five mutants of the testbench survive at seed 1. Each changes nothing at
  the ports that the specification defines, which rests on reading the RTL
  and not on a proof (*Testbench Mutant Runs*).
* ``scan_en`` is held constant in both modes, so no sign-off timing check
  covers its tree. ``make scan-enable-report`` times it separately, and its
  figures on this layout, with the parasitics of run signoff-3, are in the
  *CIR Tracker Specification*, section 9.1.
* The fill lies in the GDS alone, so the sign-off timing and these views
  carry no fill capacitance. The fill keeps 0.6 um from the wires of Metal2
  to Metal5.
* Run int-1 ran a subset of the checks and gives no verdict of its own. The
  whole runs signoff-3 and signoff-4 on the same layout ended with SIGNOFF
  PASS (*CIR Tracker Run Register*).
* The pin table of section 3.2 is regenerated by ``make pin-table`` from the
  committed abstract of release 1.0. ``make pin-table-check`` holds it to each
  release's built abstract, and ``make signoff`` runs it for both.
* The items above hold for the 133 MHz grade as well, with its own figures
  (section 8). Its latency and power at sign-off come from a workload that
  runs 16% above the ATSC symbol rate at 7.5 ns and are upper bounds. Its
  worst hold slack in run record-1.2 is +0.047 ns at the fast corner, from
  ``dec_data[1]`` to its register. The figures at its own rate come from the
  grade's second bench (run sustained-133-1), which sign-off leaves out at a
  release, so they are not sign-off figures (section 8.5).
* The items above hold for release 1.3 as well, with its own figures
  (section 9). Its views are held to sign-off's port slacks within 0.087 ns
  below and 0.055 ns above. Its clock insertion delay is about 0.19 ns longer
  than that of release 1.1 at the slow corner, which the timing models carry.
  Its power is that of the locked workload at the ATSC rate, and the new gates
  save power only in the cycles that section 13 of the specification names.
* The items above hold for release 1.4 as well, with its own figures
  (section 10). Its worst hold slack in run record-1.4 is +0.073 ns at the
  fast corner, from ``pt_in[34]`` to its register. Its feed points are its
  own, taken from its final layout under the chip grid of section 6, and its
  pin positions differ from those of the table of section 3.2, so ``make
  REVISION=compact pin-order-check`` holds its abstract to the pin order of
  release 1.3 in place of ``make pin-table-check``. Its fill keeps 0.42 um
  from the wires of Metal2 and Metal3 and 0.6 um from those of Metal4 and
  Metal5. Neither the sign-off timing nor the views carry the fill, which
  adds 13.85% to the wire capacitance and leaves +1.222 ns of setup and
  +0.059 ns of hold when counted as grounded metal (section 10.6).
