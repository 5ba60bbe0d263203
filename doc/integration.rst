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
``clk`` cycles. Its outline is a rectangle at 1.6:1 with the long side
east-west. The current estimate of the core is 1,945 x 1,216 um to
1,976 x 1,235 um, and the outline is fixed at RTL freeze. Its ports and
registers are specified in the *CIR Tracker Interface*.

2 Hand-off views
================

The views handed to chip integration are listed below. None of them has been
built yet, because the RTL is still being written.

+------------+----------------------------------------------------+----------------+
| View       | Content                                            | Status         |
+============+====================================================+================+
| GDS        | Full layout of the block, standard cells and SRAM  | Not yet built  |
|            | macros merged, Metal1 to TopMetal1                 |                |
+------------+----------------------------------------------------+----------------+
| LEF        | Abstract with the outline, the pins on their       | Not yet built  |
|            | edges, the supply pins on TopMetal1 and            |                |
|            | obstructions from Metal1 to TopMetal1              |                |
+------------+----------------------------------------------------+----------------+
| Liberty    | Timing models at the slow corner (1.08 V, 125 C)   | Not yet built  |
|            | and the fast corner (1.32 V, -40 C)                |                |
+------------+----------------------------------------------------+----------------+
| Netlist    | Routed Verilog netlist with the scan chains        | Not yet built  |
|            | stitched                                           |                |
+------------+----------------------------------------------------+----------------+
| SPEF       | Parasitics extracted from the routed block         | Not yet built  |
+------------+----------------------------------------------------+----------------+
| SDC        | Constraints of the block in modes func and shift   | Not yet built  |
+------------+----------------------------------------------------+----------------+

At the fast corner the SRAM timing comes from the kit's only fast data, which
is at -55 C, while the standard cells are at -40 C.

3 Pins
======

Pins are placed by interface on the edges listed below. The block uses no
layer above TopMetal1.

+--------+----------------------------------------------------------+
| Edge   | Ports                                                    |
+========+==========================================================+
| West   | ``smp_*``, ``dec_*``, ``pt_in``                          |
+--------+----------------------------------------------------------+
| East   | ``est_*``, ``pt_out``                                    |
+--------+----------------------------------------------------------+
| North  | ``axi_*``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``,    |
|        | ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    |
+--------+----------------------------------------------------------+
| South  | None                                                     |
+--------+----------------------------------------------------------+

The pass-through pins follow one rule, which the floorplan keeps. ``pt_in[0]``
is at the south end of the pass-through group on the west edge, and the bits
rise northward to ``pt_in[71]`` at its north end. ``pt_out`` is in the same
order on the east edge. The group sits at mid-height, in line with the
corridor that carries the bus across the block. The neighbours should place
their matching pins in the same order, so that no bit crosses another at
either edge. The pin layer and pitch are set when the pins are placed and will
be given by the LEF.

4 Clocks
========

The block has two clock pins and no asynchronous clocks. Their requirements in
mode func are listed below.

+----------+------------+------------------------------------------------------------+
| Pin      | Mode func  | Requirement                                                |
+==========+============+============================================================+
| ``clk``  | 8.695 ns   | Core clock of 115 MHz.                                     |
+----------+------------+------------------------------------------------------------+
| ``aclk`` | 17.39 ns   | ``clk`` divided by two in a flip-flop on ``clk``. Each     |
|          |            | rising edge of ``aclk`` must reach its pin 0.14 to 0.45 ns |
|          |            | after the rising edge of ``clk`` that made it reaches the  |
|          |            | ``clk`` pin.                                               |
+----------+------------+------------------------------------------------------------+

The block closes its crossings between the two domains against that window.
An ``aclk`` that arrives outside it, or that is made in any other way than by
dividing ``clk``, breaks timing between the domains. In mode shift both pins
take a 40 ns clock.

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

The supply pins of the block are on TopMetal1, on straps that run north-south.
TopMetal2 belongs to the chip, and the block places nothing on it. The chip's
TopMetal2 grid of 75.6 um pitch runs east-west across the block and connects
to the TopMetal1 straps where it crosses them.

The static IR drop budget is shared between the levels, because their drops
add. The block's share is 3% per rail, analyzed with the supply fed at those
crossings. The chip grid's own drop down to the crossings is not part of it and
must be held within the chip's share.

7 Open items
============

The following is not yet built or not yet fixed.

* Every hand-off view of section 2.
* The final outline, which is fixed at RTL freeze.
* The pin layers, pin pitch and the exact position of each pin group.
* The TopMetal1 strap pitch and the supply pin names.
* The phase relation of the two clocks in mode shift.
