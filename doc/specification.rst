.. ----------------------------------------------------------------------------
.. specification.rst   Specification of the CIR tracker block
.. ----------------------------------------------------------------------------

=========================
CIR Tracker Specification
=========================

1 Design
========

The CIR tracker (``cir_tracker``) is the data-aided channel impulse response
tracker of an ATSC 8-VSB mobile demodulator. Between field syncs it
re-estimates the echo profile that the equalizer works with. It buffers each
832-symbol segment of 10-bit received samples together with the trellis
decoder's 3-bit tentative decisions, runs a block LMS over a window of
TAPS = 5 x LANES real taps, and sends the updated estimate to the equalizer
once a segment.

LANES is 32 as planned. It can be any multiple of 4 from 24 to 40 and is set
once, after trial synthesis, to the value that brings the placed block nearest
31,000 standard cells. It sets the window length, not the throughput.

The block is hardened flat in IHP SG13G2 with a 115 MHz core clock and seven
SRAM macros. A 72-bit bus from the mobile frame decoder to the memory
controller crosses the block from west to east through two register stages
that belong to it.

1.1 Normal operation
--------------------

Symbols arrive about every 10.69 core cycles, so a segment lasts about 8,890
cycles. Capture writes the samples and decisions to SRAM as they arrive. A
segment is complete when its 832nd sample and its 832nd decision have been
captured. It then starts at once if ENABLE is set and the tracker is idle.

The tracker makes ten sweeps over a started segment, five prediction sweeps
and then five gradient sweeps, each streaming the 832 symbols through the lanes
at one symbol a cycle. The prediction sweeps form the error of each symbol
against the current estimate, and the gradient sweeps accumulate error times
decision for each tap. Each tap is then updated with a step of 2^-m and sent on
the estimate stream, four taps a beat. One segment is updated in each segment
time.

After a field-sync segment, a CLEAR command or a core reset, the next segment
that starts runs with all taps read as zero. Its errors then equal its
samples, and the update gives the plain correlation estimate.

2 Units
=======

The RTL has one module per file. The units and what each one holds are listed
below.

+-------------------+--------------------+------------------------------------------------------+----------------+
| Unit              | Module             | Function                                             | Storage        |
+===================+====================+======================================================+================+
| Capture           | ``capture``        | Registers both streams at the west edge, pairs their | S0, S1, D0, D1 |
|                   |                    | segments, checks the segment and field-sync flags,   |                |
|                   |                    | packs two samples or eight decisions a word and      |                |
|                   |                    | writes them. Feeds the main and shadow decision      |                |
|                   |                    | chains and the samples to the root. Tells the        |                |
|                   |                    | sequencer when a segment is complete.                |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Lane array        | ``lane_array``,    | LANES lanes. Each has a main and a shadow decision   | Flip-flops     |
|                   | ``lane``           | stage, a tap or accumulator register, a multiplier   |                |
|                   |                    | by the level and a chain register that loads taps    |                |
|                   |                    | and drains accumulators.                             |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Reduction tree    | ``reduction_tree`` | Four quadrant carry-save trees of LANES / 4 inputs,  | E0, E1         |
|                   |                    | each ending in a register, and the root, which adds  |                |
|                   |                    | the quadrant sums to the old partial sum, saturates  |                |
|                   |                    | and writes back. The root forms the error in the     |                |
|                   |                    | last prediction sweep.                               |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Broadcast         | ``broadcast``      | Sends the error from the root to every lane through  | Flip-flops     |
|                   |                    | balanced register stages (root, quadrant, lane       |                |
|                   |                    | group).                                              |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Tap store and     | ``tap_update``     | Loads taps into the chain, takes drained             | T              |
| update            |                    | accumulators, updates and writes taps, and packs the |                |
|                   |                    | estimate stream.                                     |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Sequencer         | ``sequencer``      | Starts segments, runs the sweeps back to back, swaps | Flip-flops     |
|                   |                    | the lane registers at sweep boundaries and keeps the |                |
|                   |                    | core-domain counters and flags.                      |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Registers         | ``axi_regs``       | AXI4-Lite slave and register file on ``aclk``.       | Flip-flops     |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Pass-through      | ``pass_through``   | Two register stages of the 72-bit bus. They share    | 144 flip-flops |
|                   |                    | only the clock with the tracker and have no reset.   |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Wrappers          | ``sram_*``,        | One per macro type, the clock gate around            | None           |
|                   | ``clock_gate``,    | ``sg13g2_slgcp_1`` and the two-flip-flop reset       |                |
|                   | ``reset_sync``     | synchronizer.                                        |                |
+-------------------+--------------------+------------------------------------------------------+----------------+

Each lane multiplies by the level with a shift-add of h, 3h, 5h or 7h followed
by the sign, because the level is odd and at most 7.

3 Number formats
================

The formats below are fixed, and the reference model and the RTL are bit-exact
to them.

=========================  =====  ==========================================================
Quantity                   Bits   Format
=========================  =====  ==========================================================
Sample y                   10     Two's complement, one sample LSB
Decision code c            3      Level L = 2c - 7, one of -7, -5, ..., 7
Tap h                      16     Two's complement, 8 fraction bits
Product h x L              19     Exact
Partial sum P              24     Two's complement, 8 fraction bits, saturating
Error e                    12     Two's complement, integer, saturating
Gradient accumulator A     26     Two's complement, not saturated
Estimate beat              64     Taps 4b to 4b + 3, tap 4b in bits 15:0
=========================  =====  ==========================================================

The arithmetic is as follows. The functions sat24, sat12 and sat16 saturate to
the range of a two's complement number of that many bits, and floor rounds
toward minus infinity, as an arithmetic right shift does.

::

    S_p[n] = sum over j = 0 .. LANES-1 of  h[LANES*p + j] * L[n - LANES*p - j]
    P_p[n] = sat24( P_(p-1)[n] + S_p[n] ),          P_(-1)[n] = 0,  p = 0 .. 4
    e[n]   = sat12( floor( (256*y[n] - P_4[n] + 128) / 256 ) )
    A[k]   = sum over n = 0 .. 831 of  e[n] * L[n - k]
    h'[k]  = sat16( h[k] + floor( (A[k] + 2^(m-1)) / 2^m ) ),   m = 6 .. 14

The error is y - P/256 rounded half up. The accumulator cannot overflow,
because 832 x 2,048 x 7 needs 25 bits with the sign. The step m is the value of
STEP when the segment starts.

The decision index n - k counts from symbol 0 of the segment. A negative index
reaches the previous decisions in the stream, which are the last ones of the
previous paired segment. A decision older than the first one captured since
the last core reset or resynchronization counts as level 0, so its products are
zero. A valid bit travels with each decision through both chains for this.
Decisions of skipped segments stay in the history, while those of a discarded
pair do not.

In a cleared segment all taps are read as zero in all ten sweeps and in the
update, so e[n] = y[n] and h'[k] = sat16(floor((A[k] + 2^(m-1)) / 2^m)).

4 Sweep schedule
================

4.1 Sweeps
----------

The ten sweeps of a segment run back to back, each streaming symbols 0 to 831
through the lanes at one symbol a cycle.

* In prediction sweep p (0 to 4) lane j holds tap k = LANES x p + j and forms
  h[k] x L[n - k] for symbol n. The tree sums the LANES products, and the root
  adds the sum to P[n] and writes it back. Sweep 0 starts from zero.
* In the last prediction sweep the root also forms e[n] and writes it over
  P[n].
* In gradient sweep g (0 to 4) the error is broadcast to all lanes, and lane j
  accumulates A += e[n] x L[n - k] for k = LANES x g + j.

During a sweep the chain register of each lane loads the tap for the next
prediction sweep, or drains the accumulator of the previous gradient sweep to
the update unit. The shadow decision chain loads the next sweep's first window
of LANES decisions from a feed of its own. At a sweep boundary all lanes swap
their registers in one cycle, so the tree, broadcast and memory latencies are
paid once a segment instead of once a sweep. Draining the accumulators through
a chain of output registers while the next inner product forms follows the
practice described in *An Integrated Multiprocessor for Matrix Algorithms*
(W. Marwood, University of Adelaide, 1994), sections 2.7.2 and 7.1.

The boundary between the last prediction sweep and the first gradient sweep is
the exception. The last prediction sweep reads P[n] on port A of E0 and E1
a cycles after the symbol enters the lanes (the tree depth), and the first
gradient sweep reads e[n] on the same port b cycles before the symbol reaches
the lanes (the broadcast depth). That boundary therefore has a turnaround of at
least a + b cycles, so that port A serves one read a cycle.

4.2 Update and estimate
-----------------------

The update unit takes each drained accumulator, reads the old tap, and writes
the new one, which is two tap store accesses a tap. It sends the estimate in
TAPS / 4 beats in tap order. The beats of the first four tap groups leave during
the following gradient sweeps, so only the last group is updated and sent after
the final sweep.

4.3 Schedule figures
--------------------

The cycle counts below are design targets until the RTL is measured. The start
loads the first LANES taps into the chain, and the flush updates the last group
at two store accesses a tap and sends the last beat.

=========================================  ============  ============
Term (target)                              LANES = 32    LANES = 40
=========================================  ============  ============
Start, segment complete to first sweep     38            46
Sweep, 832 symbols and turnaround          840           840
Ten sweeps                                 8,400         8,400
Flush, end of last sweep to last beat      76            92
=========================================  ============  ============

5 Memories
==========

Seven macros of the SG13G2 SRAM library are used, each behind a wrapper that
ties the BIST inputs inactive, ties A_DLY and B_DLY to 1, sets the masks to all
ones and forces the enables off in test mode. Their use and mapping are listed
below.

+-------------+---------------------------------+-----------------+------------------------------------------------------+
| Instance    | Macro                           | Size (um)       | Use and mapping                                      |
+=============+=================================+=================+======================================================+
| u_smp0 (S0) | RM_IHPSG13_1P_512x32_c2_bm_bist | 416.64 x 191.34 | Samples of even segments. Word n / 2 holds sample n  |
|             |                                 |                 | in bits 9:0 and sample n + 1 in bits 25:16.          |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_smp1 (S1) | RM_IHPSG13_1P_512x32_c2_bm_bist | 416.64 x 191.34 | Samples of odd segments, mapped as in S0.            |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_dec0 (D0) | RM_IHPSG13_1P_256x32_c2_bm_bist | 416.64 x 118.78 | Decision history of 4,096 entries, circular over D0  |
|             |                                 |                 | and D1. Word w = i / 8 of the running index i lies   |
|             |                                 |                 | in bank w mod 2. The code of i mod 8 = q is in bits  |
|             |                                 |                 | 3q + 2 to 3q.                                        |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_dec1 (D1) | RM_IHPSG13_1P_256x32_c2_bm_bist | 416.64 x 118.78 | Decision history, odd words.                         |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_err0 (E0) | RM_IHPSG13_2P_512x32_c2_bm_bist | 685.49 x 219.77 | Partial sums, then errors, of even symbols at word n |
|             |                                 |                 | / 2. Port A reads and port B writes.                 |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_err1 (E1) | RM_IHPSG13_2P_512x32_c2_bm_bist | 685.49 x 219.77 | The same for odd symbols.                            |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_tap (T)   | RM_IHPSG13_1P_256x16_c2_bm_bist | 236.80 x 118.78 | Tap k at address k, for k from 0 to TAPS - 1.        |
+-------------+---------------------------------+-----------------+------------------------------------------------------+

Each macro's read data is registered in the cycle in which it appears, with no
logic in front of the register. At the slow corner the clock-to-output of the
512-word macros is 6.4 to 6.6 ns, and about 5.2 ns for the 256-word ones, which
leaves little of the period (section 7.5). The tap store is not
reset. Its content is unknown after power-up, which is harmless because a core
reset makes the next segment run cleared. Who reads and writes each port, and
what happens when two accesses could meet, is given in the *CIR Tracker
Interface*, section 9.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The block has two clocks, both on the north edge, which are timed together as
related clocks.

==========  ===========  ==========  =====================================
Clock       Frequency    Period      Domain
==========  ===========  ==========  =====================================
``clk``     115 MHz      8.695 ns    Everything except the register file
``aclk``    57.5 MHz     17.39 ns    AXI4-Lite slave and register file
==========  ===========  ==========  =====================================

``aclk`` is divided by two from ``clk`` outside the block. Its rising edges
follow every other rising edge of ``clk`` by the divider's clock-to-output,
which the constraints model as a source latency of 0.14 ns (early) to 0.45 ns
(late) against ``clk``. Paths between the domains are closed as ordinary
synchronous paths against that latency, and no synchronizers are used between
them.

A command from ``aclk`` to ``clk`` (CLEAR, a write-one-to-clear, a maximum
clear) is a pulse one ``aclk`` cycle long. The core sees it for two ``clk``
cycles and acts once, on its rising edge. Toggles are not used, because a
reset of one end alone would make a false edge. Events from the core are kept
as sticky bits and counters in the core domain and read from there, because a
one-cycle ``clk`` pulse can fall between ``aclk`` edges.

6.2 Resets
----------

Each domain has an active-low reset (``rst_n`` for ``clk``, ``aresetn`` for
``aclk``). Each passes through a ``reset_sync`` of two flip-flops on its own
clock, so that the reset is asserted and released synchronously to that clock
and a reset of one domain cannot change a register at an arbitrary point of
the other domain's cycle. The synchronized reset drives the asynchronous reset
pins of the domain's flip-flops. In test mode the synchronizer is bypassed and
the reset is driven from its port.

All flip-flops have a reset except the 144 of the pass-through and the two of
each reset synchronizer, whose reset pins are tied inactive. A core reset
therefore leaves the neighbours' bus running. The other flip-flops carry a
reset because each SG13G2 flip-flop has a reset pin, and one left unused costs
a tie cell.

6.3 Scan and clock gating
-------------------------

Full scan covers all flip-flops, the pass-through included, on 8 chains.
The chains are stitched by placement after the first global placement and
never mix the two clocks. In test mode the SRAM enables are forced off, so
scan cannot write a macro.

Clock gating is used throughout through ``clock_gate``, a wrapper around
``sg13g2_slgcp_1`` whose test enable is ``scan_en``. Registers are gated by
function: tap and accumulator registers outside their sweeps, chain registers
when idle and the capture packing between symbols. The pass-through is not
gated.

6.4 Timing modes
----------------

Timing is closed in the two modes below.

==========  ====================================  ==============================
Mode        Clocks                                Case analysis
==========  ====================================  ==============================
func        ``clk`` 8.695 ns, ``aclk`` 17.39 ns   test_mode = 0, scan_en = 0
shift       ``clk`` and ``aclk`` both 40 ns       test_mode = 1, scan_en = 1
==========  ====================================  ==============================

Both modes use a setup uncertainty of 0.26 ns and a hold uncertainty of
0.05 ns. Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and
hold at the slow and fast corners.

7 Budgets
=========

7.1 Occupancy and update latency
--------------------------------

The update latency runs from the cycle in which a segment's last decision is
on the ports to the cycle in which its last estimate beat is accepted, with
``est_ready`` held high. The occupancy O is that latency for a segment that
starts as soon as it completes, and it is the time for which the segment holds
the tracker. From the targets of section 4.3 the bound is as follows.

=======================================  ============  ============
Term (target)                            LANES = 32    LANES = 40
=======================================  ============  ============
Start                                    38            46
Ten sweeps                               8,400         8,400
Flush                                    76            92
Occupancy O, against 8,800               8,514         8,538
=======================================  ============  ============

7.2 Sweep ceiling
-----------------

The decision lag can change by up to 48 symbols from one segment to the next.
At 10.69 cycles a symbol that is 513 cycles, so after a step from 48 to 0 two
segments complete only 8,890 - 513 = 8,377 cycles apart. The second one waits
O - 8,377 cycles for the first, and its latency is

::

    (O - 8,377) + O = 2 O - 8,377  <=  8,800    gives    O <= 8,588

With O = start + 10 x sweep + flush this limits a sweep to

::

    LANES = 32:   (8,588 - 38 - 76) / 10 = 847.4    so at most 847 cycles
    LANES = 40:   (8,588 - 46 - 92) / 10 = 845.0    so at most 845 cycles

The latency limit therefore binds before the 872-cycle sweep limit. The target
is 840 cycles.

7.3 Wait bound
--------------

A segment that completes while another is running waits for it. If it cannot
start within W cycles of its completion it is skipped and counted. W is 256
cycles, chosen to meet two conditions.

* W must exceed O - 8,377, the wait that a lag step causes with
  ``est_ready`` high, so that no segment is skipped in normal operation. At the
  targets this wait is 137 cycles (LANES = 32) or 161 cycles (LANES = 40).
* W + O must stay within 8,800, so that any segment that is processed meets
  the latency limit whatever stall came before it. With W = 256 this holds for
  O up to 8,544.

The second condition is the tighter one. It allows a sweep of at most 843
cycles at LANES = 32 and 840 at LANES = 40, so the 840-cycle target has no
margin at LANES = 40.

7.4 Buffer protection
---------------------

Capture writes each segment's samples into the bank that the last completed
segment does not use, and a discarded pair leaves that choice unchanged. The
next segment to write a segment's bank is the one after its successor, whose
first sample comes at least 832 - 48 = 784 symbols (8,377 cycles) after the
segment completes. A started segment reads its samples only during its
prediction sweeps, which end within W + start + 5 sweeps, at most 256 + 46 + 5
x 847 = 4,537 cycles after completion. No estimate beat leaves during
prediction sweeps, so a stall cannot lengthen them. This margin rests on the
nominal symbol rate. Segments that arrive faster on average are outside this
specification.

The decision history holds 4,096 entries. A segment needs its 832
decisions and the TAPS - 1 before them, so after it completes, capture can
write 4,096 - 832 - (TAPS - 1) = 3,105 more decisions (at LANES = 32), about
33,200 cycles, before it would overwrite one still needed. A running segment
that is stalled that long is aborted first (section 10.3). Depending on where
in the segment the stall begins, that takes about 28,000 to 33,000 cycles of
``est_ready`` low. The exact abort point is set by the RTL.

7.5 Stage budget
----------------

At the slow corner a register-to-register stage has the following budget.

::

    8.695 - 0.26 (uncertainty) - 0.32 (setup) - 0.10 (clock derate) = 8.015 ns
    1.05 x (0.45 clock-to-output + logic and wire)  <=  8.015 ns
    logic and wire                                  <=  7.18 ns

So about 7.2 ns of logic and wire remain, because the 5% derate lengthens the
data path and the launching clock-to-output as well. A read of E0 or E1 uses
1.05 x 6.6 = 6.93 ns of the 8.015 ns, which leaves about 1.1 ns of wire, so
its register is placed at the macro pins. The paths that set the design are
planned as follows.

=====================  ==============================================================
Path                   Plan
=====================  ==============================================================
SRAM read              6.6 ns clock-to-output, then a register at the macro pins
Lane product           Shift-add of the 16-bit tap, with a fast adder for 3h, 5h and
                       7h, registered in the lane
Quadrant tree          Carry-save to two rows, then a prefix adder, registered
Root                   Four quadrant sums and the old partial sum, saturate,
                       register, then write
Error                  Subtract, round and saturate in a stage of its own
Gradient               Product of the broadcast error, then a 26-bit accumulate
Pass-through           3.7 ns in, a full cycle across, 3.7 ns out
Estimate, streams      Outputs from registers, inputs into registers
=====================  ==============================================================

7.6 Outline
-----------

The first size estimate at LANES = 32 is 29,000 to 34,000 cells as placed,
with scan, or 500,000 to 535,000 um2 of cells. The seven macros take
587,844 um2. At the 46% starting utilization, which is low because the center
is wire-bound, the core is

::

    (500,000 + 587,844) / 0.46 = 2.36 mm2     1,945 x 1,216 um at 1.6:1
    (535,000 + 587,844) / 0.46 = 2.44 mm2     1,976 x 1,235 um at 1.6:1

The positions in section 8 are for the smaller outline and scale with it. The
final outline is fixed at RTL freeze from the first placed count and then joins
the specification's limits.

7.7 Measured figures
--------------------

The sustained testbench run reads SWEEP_MAX over AXI and measures the update
latency at the ports over all segments, including lag steps from 48 to 0
symbols. It prints the longest sweep as ``FIGURE sweep_cycles``, the largest
latency as ``FIGURE update_latency`` and the number of segments without an
update as ``FIGURE missed_updates``. The limits are 872 cycles, 8,800 cycles
and 0, and the design aims at the tighter ceilings of sections 7.2 and 7.3.

8 Floorplan
===========

8.1 Outline and pins
--------------------

The outline is a rectangle at 1.6:1 with the long side east-west. Pins are
placed by interface on three edges as listed below, and the south edge has
none.

======  ==================================================  =====
Edge    Ports                                               Pins
======  ==================================================  =====
West    Samples, decisions, ``pt_in``                       91
East    Estimate, ``pt_out``                                140
North   AXI4-Lite, clocks, resets, test                     126
======  ==================================================  =====

The north pins stand in the 345 um gap east of S0 (section 8.2), about 2.7 um
per pin. The ``pt_in`` and ``pt_out`` groups sit at mid-height, in line with
the corridor of section 8.4, in the bit order given in the *CIR Tracker
Integration Notes*, section 3.

8.2 Macros and channels
-----------------------

The macros stand in two rows along the north and south edges, with their pin
edges facing the center band. North-row macros are placed R0, because their
pins are on the bottom edge, and south-row macros MX. The x ranges below are
measured from the west core edge.

======  ===========  ======================  ============
Row     Instance     x range (um)            Orientation
======  ===========  ======================  ============
North   D0           0 to 416.64             R0
North   E0           457 to 1,142.49         R0
North   S0           1,183 to 1,599.64       R0
North   (pin gap)    1,600 to 1,945
South   D1           0 to 416.64             MX
South   E1           457 to 1,142.49         MX
South   S1           1,183 to 1,599.64       MX
South   T            1,640 to 1,876.80       MX
======  ===========  ======================  ============

Channels between macros must be at least 40 um and carry soft placement
blockages. The channels that result are listed below.

====================  ==========
Channel               Width (um)
====================  ==========
D0 to E0, D1 to E1    40.36
E0 to S0, E1 to S1    40.51
S1 to T               40.36
T to the east edge    68
====================  ==========

The center band between the rows is about 776 um high at the E0 and E1
columns.

8.3 Logic placement
-------------------

The lane array fills the center band around the tree root at x = 800 um. Its
four quadrants hold LANES / 4 lanes each. The lanes run in a U that opens east,
so lane 0 and lane LANES - 1 both end next to the tap store. Capture sits at the
west end between D0 and D1, and the decision stream runs east through two
register stages to lane 0. The update unit, the estimate output and the
register file sit in the east part of the band, under the north pin gap.

8.4 Pass-through corridor
-------------------------

The pass-through crosses the center at mid-height in a 30 um corridor on
Metal5 and Metal3, with a partial placement blockage. The 72 wires take 36
tracks of 0.42 um on each layer, about 15 um. Stage 1 sits within 150 um of
the west pins and stage 2 within 150 um of the east pins, so the long hop of
about 1,650 um has a full cycle. The tree and broadcast cross the corridor on
the vertical layers.

8.5 Power grid
--------------

The grid uses Metal1 rails and TopMetal1 straps, and the block's supply pins are
on TopMetal1. The TopMetal1 straps run north-south in that layer's preferred
direction. Each SRAM gets Metal5 straps across its Metal4 supply pins. TopMetal2
belongs to the chip. The static IR drop limit is 3% per rail, analyzed with the
supply fed at the points where a chip TopMetal2 grid of 75.6 um pitch would
cross the TopMetal1 straps.

9 Clock tree
============

``clk`` and ``aclk`` enter in the north pin gap. Both trees are built from one
plan, and their insertion delays are matched at the registers on each side of
the crossing between the domains. Port budgets count from the mean clock
arrival at the port registers. Port registers behind ungated branches may sit
up to about 0.36 ns from a mean set mostly by gated registers, so their skew is
checked in each clock-tree run.

10 Exceptional cases
====================

10.1 Pairing and length errors
------------------------------

A pairing, length or field-flag error discards the pair being captured, sets
its sticky flag and resynchronizes both streams. A completed segment is never
discarded. The first window after a resynchronization has no history and
counts the missing decisions as level 0. The rules are given in the *CIR
Tracker Interface*, section 3.

10.2 Waiting and skipped segments
---------------------------------

Segments never overlap. A segment that completes while another runs waits,
and it is skipped and counted in SKIPPED, with STATUS.SKIP set, if it cannot
start within W = 256 cycles of its completion. A skipped segment does not
consume the clear request, and its decisions stay in the history. A segment
that completes while ENABLE is clear is ignored and not counted.

10.3 Stalls and aborts
----------------------

When ``est_ready`` is low, the update unit stalls, then the drain chain, and
the sequencer holds the next sweep boundary. A stall of a few hundred cycles
makes the next segment wait, and a longer one has it skipped (section 10.2).

A running segment is aborted before capture overwrites a decision that it
still needs (section 7.4). It is counted in ABORTED, with STATUS.ABORT set, and
not in SEGMENTS, and its latency is not measured. The remaining sweeps are
cancelled and the accumulators not yet drained are discarded. The estimate
packet is still completed. Taps whose accumulator had not reached the update
unit are sent with the value that the segment read for them, which is zero in
a cleared segment, and the tap store keeps the values that were sent.

10.4 Commands and resets
------------------------

ENABLE cleared lets the running segment finish. STEP takes effect at the next
segment start, and CLEAR at the next segment that starts. A field-sync segment
that starts runs cleared itself. If it is skipped, its clear request passes to
the next segment that starts.

A core reset alone drops the stream beats until capture pairs a new segment,
ends any estimate packet in progress, sets a clear request and restarts the
core-domain counters and flags at zero. The register file keeps its values and
the pass-through runs on. An AXI reset alone returns the registers to their
defaults with ENABLE clear, so a running segment completes and no new one
starts. No port accepts a transfer while the logic behind it is in reset. The
outcome at the ports, for each reset alone and for both together, is given in
the *CIR Tracker Interface*, section 10.
