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
(*CIR Tracker Specification*, section 7.6).

2 Hand-off views
================

The views handed to chip integration are listed below. The layout flow
reaches the merged GDS, and the level has passed a whole sign-off run on it
(run signoff-1, commit 673f4f5). The views are built under ``build/`` by
make, and none has been packaged for hand-off yet.

+------------+----------------------------------------------------+----------------+
| View       | Content                                            | Status         |
+============+====================================================+================+
| GDS        | Full layout of the block, standard cells and SRAM  | Built by       |
|            | macros merged, Metal1 to TopMetal1                 | ``make gds``   |
+------------+----------------------------------------------------+----------------+
| LEF        | Abstract with the outline, the pins on their       | Not yet built  |
|            | edges, the supply pins on TopMetal1 and            |                |
|            | obstructions from Metal1 to TopMetal1              |                |
+------------+----------------------------------------------------+----------------+
| Liberty    | Timing models at the slow corner (1.08 V, 125 C)   | Not yet built  |
|            | and the fast corner (1.32 V, -40 C)                |                |
+------------+----------------------------------------------------+----------------+
| Netlist    | Routed Verilog netlist with the scan chains        | Built by       |
|            | stitched                                           | ``make final`` |
+------------+----------------------------------------------------+----------------+
| SPEF       | Parasitics extracted from the routed block         | Built by       |
|            |                                                    | ``make final`` |
+------------+----------------------------------------------------+----------------+
| SDC        | Constraints of the block in modes func and shift   | Built by       |
|            |                                                    | ``make final`` |
+------------+----------------------------------------------------+----------------+

At the fast corner the SRAM timing comes from the kit's only fast data, which
is at -55 C, while the standard cells are at -40 C.

3 Pins
======

Pins are placed by interface on the edges listed below. The block uses no
layer above TopMetal1.

+--------+----------------------------------------------------------+-----------------+
| Edge   | Ports                                                    | Layer           |
+========+==========================================================+=================+
| West   | ``smp_*``, ``dec_*``, ``pt_in``                          | Metal3, and     |
|        |                                                          | Metal5 for odd  |
|        |                                                          | ``pt_in`` bits  |
+--------+----------------------------------------------------------+-----------------+
| East   | ``est_*``, ``pt_out``                                    | Metal3, and     |
|        |                                                          | Metal5 for odd  |
|        |                                                          | ``pt_out`` bits |
+--------+----------------------------------------------------------+-----------------+
| North  | ``axi_*``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``,    | Metal2          |
|        | ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    |                 |
+--------+----------------------------------------------------------+-----------------+
| South  | None                                                     |                 |
+--------+----------------------------------------------------------+-----------------+

The pass-through pins follow one rule, which the floorplan keeps and its
check in CI confirms. ``pt_in[0]`` is at the south end of the pass-through
group on the west edge, and the bits rise northward one 0.42 um track apart to
``pt_in[71]`` at its north end. Even bits are on Metal3 and odd bits on
Metal5. ``pt_out`` is in the same order on the east edge. The group is
centred on the core's mid-height, in line with the 30.24 um corridor that
carries the bus across the block. Bit b lies at y = 616.14 + 0.42 b um from
the die's south edge on both sides (pin centres). The neighbours
should place their matching pins in the same order, so that no bit crosses
another at either edge.

The sample and decision pins lie 20 to 140 um north of the pass-through group,
and the estimate pins 20 to 240 um north of it. The north pins lie in the gap
east of the sample memory S0, with their centres between x = 1,652.64 um and
x = 1,971.36 um from the die's west edge. These positions hold for the
outline fixed at RTL freeze (run signoff-1).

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

The block closes its crossings between the two domains against that window.
An ``aclk`` that arrives outside it, or that is made in any other way than by
dividing ``clk``, breaks timing between the domains.

5 Resets
========

``rst_n`` and ``aresetn`` are active low and can be asserted and released at
any time and in either order. Each is synchronized inside the block to its own
clock, and in test mode each drives its domain directly. A core reset never
disturbs the pass-through bus. A core reset inside an estimate packet ends it
without ``est_last``, so the equalizer must discard a packet that it has not
seen end. An aborted segment still sends a complete packet.

6 Power
=======

The supply pins of the block, VDD and VSS, are TopMetal1 straps of 3.2 um that
run north-south over the whole height of the die. VDD and VSS alternate 37.8 um
apart, so each net has a strap every 75.6 um. In the current layout the VDD
straps are centred at x = 28.5 + 75.6 k um from the die's west edge and the
VSS straps 37.8 um east of each. TopMetal2 belongs to the chip, and the block
places nothing on it. The chip's TopMetal2 grid of 75.6 um pitch runs
east-west across the block and connects to the TopMetal1 straps where it
crosses them.

The static IR drop budget is shared between the levels, because their drops
add. The block's share is 3% per rail, analyzed with the supply fed at those
crossings. The chip grid's own drop down to the crossings is not part of it and
must be held within the chip's share. In run signoff-1 the block's static
drop is 0.08%, with each supply fed over all its TopMetal1 pin shapes rather
than at the crossings alone.

7 Open items
============

The following is not yet built or not yet fixed.

* The LEF abstract and the Liberty timing models of section 2, and the
  packaging of all views for hand-off.
* The static IR drop with the supply fed only at the crossings of the chip's
  TopMetal2 grid.
