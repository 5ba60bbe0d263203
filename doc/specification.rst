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

LANES is 32. The RTL accepts any multiple of 4 from 24 to 40, and the value was
chosen by synthesizing and placing the block at each of them and keeping the
one whose placed count comes nearest 31,000 standard cells (LANES selection
record in runs/). LANES sets the window length, not the throughput.

The block is hardened flat in IHP SG13G2 with a 115 MHz core clock and seven
SRAM macros. A 72-bit bus from the mobile frame decoder to the memory
controller crosses the block from west to east through two register stages
that belong to it. Release 1.2 adds a speed grade at 133 MHz with the same
function, memories, outline and pins (section 12). Releases 1.2.1 and 1.4.1
hold the sweep timer at its maximum (section 15). Figures in sections 1 to 11
are those of the 115 MHz grade.

1.1 Normal operation
--------------------

Symbols arrive about every 10.69 core cycles, so a segment lasts about 8,890
cycles. Capture writes the samples and decisions to SRAM as they arrive. A
segment is complete when its 832nd sample and its 832nd decision have been
captured. If ENABLE is set at that moment, the segment starts as soon as the
tracker is idle, at the earliest 4 cycles after its decision 831 was on the
ports.

The tracker makes ten sweeps over a started segment, five prediction sweeps
and then five gradient sweeps, each streaming the 832 symbols through the lanes
at one symbol a cycle. The prediction sweeps form the error of each symbol
against the current estimate, and the gradient sweeps accumulate error times
decision for each tap. Each tap is then updated with a step of 2^-m and sent on
the estimate stream, four taps a beat. One segment is updated in each segment
time. At LANES = 32, with ``est_ready`` high and the tracker idle, the last
beat leaves 8,440 cycles after the segment's decision 831.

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
|                   |                    | writes them. Reads the decisions for the main and    |                |
|                   |                    | shadow chains through prefetch buffers of four words |                |
|                   |                    | each, and the samples for the root. Reports          |                |
|                   |                    | completed segments and asks for an abort before a    |                |
|                   |                    | buffer still in use is overwritten.                  |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Lane array        | ``lane_array``,    | LANES lanes in eight groups. Each lane has a main    | Flip-flops     |
|                   | ``lane``           | and a shadow decision stage, a multiplier by the     |                |
|                   |                    | level with its product register, a tap or            |                |
|                   |                    | accumulator register and a chain register that loads |                |
|                   |                    | taps and drains accumulators.                        |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Reduction tree    | ``reduction_tree`` | Four quadrant carry-save trees of LANES / 4 products,| E0, E1         |
|                   |                    | each ending in a register, and the root, which adds  |                |
|                   |                    | the quadrant sums to the old partial sum, saturates  |                |
|                   |                    | and writes back. A stage after the root forms the    |                |
|                   |                    | error in the last prediction sweep.                  |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Broadcast         | ``broadcast``      | Sends the error and the lane controls from the root  | Flip-flops     |
|                   |                    | to every lane through three register stages (root,   |                |
|                   |                    | quadrant, group of about LANES / 8 lanes).           |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Tap store and     | ``tap_update``     | Loads taps into the chain, takes drained             | T              |
| update            |                    | accumulators, updates and writes taps, and packs the |                |
|                   |                    | estimate stream.                                     |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Sequencer         | ``sequencer``      | Starts or skips segments, runs the sweeps back to    | Flip-flops     |
|                   |                    | back, issues the lane controls and keeps the         |                |
|                   |                    | core-domain counters and flags. It acts on the       |                |
|                   |                    | rising edge of each command from the register file.  |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Registers         | ``axi_regs``       | AXI4-Lite slave and register file on ``aclk``.       | Flip-flops     |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Pass-through      | ``pass_through``   | Two register stages of the 72-bit bus. They share    | 144 flip-flops |
|                   |                    | only the clock with the tracker and have no reset    |                |
|                   |                    | and no clock gate.                                   |                |
+-------------------+--------------------+------------------------------------------------------+----------------+
| Wrappers          | ``sram_*``,        | One per macro type, the clock gate around            | None           |
|                   | ``clock_gate``,    | ``sg13g2_slgcp_1`` and the two-flip-flop reset       |                |
|                   | ``reset_sync``     | synchronizer.                                        |                |
+-------------------+--------------------+------------------------------------------------------+----------------+

The multiplier serves both kinds of sweep. It takes the tap in prediction
sweeps and the broadcast error in gradient sweeps, and it forms x, 2x + x,
4x + x or 8x - x, because the level is odd and at most 7. The sign is applied
as a one's complement, and the missing 1 is added where the product is summed,
as one more row of the quadrant tree or as the carry into the accumulator.
This saves a carry chain in every lane. Decisions reach the lanes as a valid
bit, a sign and ``(|L| - 1) / 2``, which spares the lanes a decoder.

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
STEP when the segment starts. The drain chain carries only bits 25 to 5 of
each accumulator, because with m of at least 6 the five low bits cannot change
the rounded step.

The decision index n - k counts from symbol 0 of the segment. A negative index
reaches the previous decisions in the stream, which are the last ones of the
previous paired segment. A decision older than the first one captured since
the last core reset or capture error counts as level 0, so its products are
zero. A valid bit travels with each decision through both chains for this.
The rule is applied once for each segment, as the history stands when the
segment completes, and it holds for all ten sweeps. A capture error while the
segment waits or runs discards only pairs that are not yet complete and
changes none of its windows. Decisions of skipped segments stay in the
history, while those of a discarded pair do not. A segment paired in the cycle
of the error itself keeps the history as it stood before that cycle (*CIR
Tracker Interface*, section 3.2).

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
* In the last prediction sweep the error stage also forms e[n] and writes it
  over P[n].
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

4.2 Pipeline depths and turnaround
----------------------------------

The lanes register their products, the quadrant trees register their sums and
the root registers the new partial sum. A symbol's sum is therefore complete
three register stages after the lanes, and its error one stage later. The
root's read of the old partial sum P[n] is issued to E0 or E1 in the cycle in
which the lanes form the products of symbol n (a = 0), so that the read data
arrives with the quadrant sums. The broadcast has three register stages (root,
quadrant, group of lanes). With the macro read and the register at its pins,
the read of e[n] leads the lanes by b = 5 cycles.

Both reads use port A. At the boundary from the last prediction sweep to the
first gradient sweep, the last P reads and the first e reads would meet on
that port unless a + b cycles separate them. That boundary therefore has a
turnaround of 5 cycles. Sweep 4 lasts 837 cycles, and every other sweep lasts
832.

4.3 Update and estimate
-----------------------

The accumulators of each gradient sweep drain through the chain during the
next sweep, and those of the last one during the flush. The update unit starts
a tap every other cycle. It reads the old tap 4 cycles after the start and
writes the new one 7 cycles after it, and the store accesses of successive
taps never meet. Tap loads for the next prediction sweep use the store only during
prediction sweeps, when no update runs.

The estimate leaves in TAPS / 4 beats in tap order. The beats of the first
four tap groups leave during gradient sweeps 1 to 4, and those of the last
group during the flush. At most two beats can be formed and not yet accepted.
Beyond that the update unit stalls, then the drain chain, and the sequencer
holds the next sweep boundary.

4.4 Schedule figures
--------------------

The schedule is counted from the following cycles.

* D is the cycle in which the segment completes at the ports, that of its
  decision 831 with ``dec_valid``, or of its sample 831 if the decisions ran
  ahead of the samples.
* S is the segment's start, the first cycle in which BUSY is high for it. S is
  at least D + 4, and at least 3 cycles after the previous segment's L.
* L is the cycle in which the segment's last estimate beat is accepted.

The start loads the first LANES taps into the chain and ends at the sweep 0
boundary. The flush runs from the end of the last sweep to L. The occupancy O
is L - S. The measured figures are listed below, in cycles.

=======  ================  ===========  =======  =======  ==============  ===========
LANES    S to sweep 0      Ten sweeps   Flush    O        L - D at S =    First beat
                                                          D + 4           after S
=======  ================  ===========  =======  =======  ==============  ===========
24       27                8,325        60       8,412    8,416           5,044
28       31                8,325        68       8,424    8,428           5,048
32       35                8,325        76       8,436    8,440           5,052
36       39                8,325        84       8,448    8,452           5,056
40       43                8,325        92       8,460    8,464           5,060
=======  ================  ===========  =======  =======  ==============  ===========

The start takes LANES + 3 cycles, the flush 2 x LANES + 12 and O is
3 x LANES + 8,340. The ten sweeps are nine of 832 cycles and one of 837. The
figures were measured at commit d9bed7f by simulating the sustained workload
with ``est_ready`` high at each LANES, from cases that the reference model
generated for that LANES. At LANES = 32 that run is the testbench's sustained
run (section 7.7).

5 Memories
==========

Seven macros of the SG13G2 SRAM library are used, each behind a wrapper that
ties the BIST inputs inactive, ties A_DLY and B_DLY to 1, sets the masks to all
ones and forces the enables off in test mode. Their use and mapping are listed
below.

+-------------+---------------------------------+-----------------+------------------------------------------------------+
| Instance    | Macro                           | Size (um)       | Use and mapping                                      |
+=============+=================================+=================+======================================================+
| u_smp0 (S0) | RM_IHPSG13_1P_512x32_c2_bm_bist | 416.64 x 191.34 | Samples of one segment in two. Word n / 2 holds      |
|             |                                 |                 | sample n in bits 9:0 and sample n + 1 in bits 25:16. |
+-------------+---------------------------------+-----------------+------------------------------------------------------+
| u_smp1 (S1) | RM_IHPSG13_1P_512x32_c2_bm_bist | 416.64 x 191.34 | Samples of the other segments, mapped as in S0.      |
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

Segments take S0 and S1 in turn, in the order in which capture arms them.
The first segment armed after a core reset uses S0. After a discard, the next
segment armed takes the bank that the last completed segment does not use, or
S0 if no segment has completed since the core reset.

Capture writes a word as soon as its last beat is packed. When the beat that
completes a word (the second sample of a sample word, or the eighth decision
of a decision word) is on the ports in cycle t, the write reaches the macro
port in cycle t + 2, and the macro stores the word at the clock edge that ends
that cycle. The beat is registered at the west edge at the end of cycle t, and
the write is registered at the end of cycle t + 1. A write is never delayed,
because it wins its bank over any read.

Capture writes the decisions of each accepted segment from the word after the
last completed segment, so a discarded pair leaves no gap in the history.
Since 832 is a multiple of 8, every segment starts on a word boundary, and each
word is either wholly history or wholly the segment's own. The valid bit is
therefore kept per word and is still exact to the decision. When LANES / 4 is
odd (LANES = 28 or 36), some windows start at decision 4 of a word. Capture then
skips the first four decisions of that word, and the main stream stops after
the fourth decision of its last word.

Each macro's read data is registered in the cycle in which it appears, with no
logic in front of the register. At the slow corner the clock-to-output of the
512-word macros is 6.4 to 6.6 ns, and about 5.2 ns for the 256-word ones, which
leaves little of the period (section 7.5). The tap store is not reset. Its
content is unknown after power-up, which is harmless because a core reset makes
the next segment run cleared, and a cleared segment writes every tap, also when
it is aborted (section 10.3). Who reads and writes each port, and what happens
when two accesses could meet, is given in the *CIR Tracker Interface*,
section 9.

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
them. In mode shift both clocks run at 40 ns, and ``aclk`` keeps the same
latency against ``clk``.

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

Every flip-flop has a reset except the following 149.

* The 144 of the pass-through, so that a core reset leaves the neighbours' bus
  running.
* The two stages of each reset synchronizer, which sample the reset as data.
* The one in the register file that samples the synchronized core reset on
  ``aclk``. It must keep sampling while the AXI domain is in reset, so that an
  access in the first ``aclk`` cycle after an AXI reset sees the true core
  state.

The other flip-flops carry a reset because each SG13G2 flip-flop has a reset
pin, and one left unused costs a tie cell.

6.3 Scan and clock gating
-------------------------

Full scan covers every flip-flop, the pass-through and the reset synchronizers
included. After the floorplan each flip-flop is replaced by the scan
flip-flop ``sg13g2_sdfrbpq_1``, which has the same pins. After the first
global placement the flip-flops are stitched into 8 chains by location. Each
clock gets chains in proportion to its flip-flops, and no chain mixes the two
clocks. A chain that would end on the first stage of a reset synchronizer
starts with it instead. At the placement of run lanes-32 (commit c0384a8,
LANES = 32) the 4,651 flip-flops form 7 chains of 654 or 655 on ``clk`` and
one of 70 on ``aclk``. Release 1.1 adds 30 flip-flops by ECO (section 11),
which join chain 5 on ``clk`` (657) and the ``aclk`` chain (97), for 4,681 in
all. In test mode the SRAM enables are forced off, so scan cannot write a
macro. This also holds with ``scan_en`` low, so ``test_mode``
is raised only while the tracker is idle (*CIR Tracker Interface*,
section 11).

Clock gating uses ``clock_gate``, a wrapper around ``sg13g2_slgcp_1`` whose
test enable is ``scan_en``. Every bank of registers that holds its value
under an enable for most of a segment is clocked through a gate, and the
registers that share an enable share one gate. Where a bank loads under
several conditions, its gate opens on any of them and each register keeps its
own choice behind it. The wrapper also holds the gate open while its domain is
in reset. A two-state simulation that starts in reset sees no edge on the
reset pins, and each bank then still takes its reset value at a clock edge.

The RTL places 69 gates, 67 on ``clk`` and 2 on ``aclk``. They are listed
below with the event that opens each one.

==============  =====  =======================================================
Unit            Gates  Banks and their enables
==============  =====  =======================================================
Lane array      32     Four in each lane group, on its lane controls: the
                       decision chain with the product register, the shadow
                       chain, the tap or accumulator register and the drain
                       chain.
Capture         20     Sample and decision packing, on a stored beat. Sample
                       count, lag and bank, on a sample beat. Decision count,
                       base and bank, on a decision beat. The next base and
                       the completed segment, on a completion. The sample and
                       decision write data, on a word write. The sample word
                       for the root, on its read. Each of the four prefetch
                       entries of each decision stream, on a write to it. The
                       unpacked word of each stream, on a take. The read
                       position of each stream, on a grant or a start.
Sequencer       7      The waiting segment, on an accepted completion. The
                       running segment, on a start. SEGMENTS and LATENCY, on
                       a segment end. SKIPPED, on a skip. ABORTED, on an
                       abort. SWEEP_MAX and LATENCY_MAX, each on a measurement
                       or its clear.
Reduction tree  2      The root sum, in prediction sweeps. The error register,
                       in the last prediction sweep.
Update unit     6      The chain load address and count, on a load read. The
                       chain feed, when its tap arrives. The accumulator input
                       and the step, each on its update stage. The tap write
                       data and the estimate pack, on a tap write. The
                       estimate beat, when the pack moves to the port.
Register file   2      The write address and data, CTRL, STEP and the write
                       response, on a write handshake or landing. The read
                       data and response, on a read handshake.
==============  =====  =======================================================

The registers that load in every cycle are not gated. These are the
pass-through, the stream input registers, the reset synchronizers, the
flip-flop that samples the core reset on ``aclk``, the read data registers at
the macro pins, the feed stages of both decision chains, the broadcast stages,
the quadrant sums and symbol pipeline of the tree, the tick and lane control
delay lines of the sequencer and its sweep and latency timers. The memory
enables and addresses, the prefetch pointers and the handshake flags change
with the accesses. The remaining banks with an enable of their own, such as
the sweep state, the sample read count and the tap counters of the update
unit, hold ten flip-flops or fewer. They are not gated, because the tree
builder may leave so small a gate without a tree. The smallest gated bank is
the sample packing register of 10 flip-flops, and the smallest of the others
is the waiting segment of 11. At the placement of run gating-place, 3,475 of
the 4,651 flip-flops (74.7%) are clocked through a gate. In release 1.1 the 26
new flip-flops of LIMIT and the write data load behind the existing write
gate, which gives 3,501 of 4,681 (74.8%) with no gate added.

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
hold at the slow and fast corners. The port budgets and the timing exceptions
at the reset and scan ports, each with its reason, are given in the *CIR
Tracker Interface*, section 2. The clocks of the 133 MHz grade are given in
section 12.2.

7 Budgets
=========

7.1 Update latency
------------------

The update latency of a segment is L - D, with the cycles of section 4.4. It
is the wait before the start plus the occupancy, (S - D) + O. S - D is at
least 4, and the wait bound of section 10.2 keeps it at most W = 256. The
latency of any processed segment is therefore at most W + O, and it is O + 4
when the segment finds the tracker idle.

7.2 Lag step
------------

The decision lag can change by up to 48 symbols from one segment to the next.
At 10.69 cycles a symbol that is 513 cycles, so after a step from 48 to 0 two
segments complete only 8,890 - 513 = 8,377 cycles apart. If the first one
starts at D1 + 4, the second one starts 3 cycles after the first one's last
beat, which gives

::

    S2 - D2  =  (4 + O + 3) - 8,377  =  O - 8,370
    L2 - D2  =  2 O - 8,370

At LANES = 32 the second segment starts 66 cycles after its decision 831, and
its latency is 8,502 cycles, which the sustained run measures (section 7.7).

7.3 Wait bound and sweep ceiling
--------------------------------

W = 256 and the occupancy must meet the three conditions below. The margins
are against the measured O of section 4.4.

========================================  ===========  ===============  ===============
Condition                                 O at most    Margin at        Margin at
                                                       LANES = 32       LANES = 40
========================================  ===========  ===============  ===============
W + O <= 8,800, any processed segment     8,544        108              84
2 O - 8,370 <= 8,800, after a lag step    8,585        149              125
O - 8,370 <= W, no skip at a lag step     8,626        190              166
========================================  ===========  ===============  ===============

The first condition binds. With O = 3 x LANES + 15 plus the ten sweeps, it
leaves the ten sweeps 8,433 cycles at LANES = 32 and 8,409 at LANES = 40, an
average of 843 or 840 cycles a sweep. They take 8,325 cycles, and the longest
sweep is 837 cycles. The latency limit therefore binds well before the
872-cycle sweep limit.

7.4 Buffer protection
---------------------

Capture alternates the sample banks by segment, and after a discard it avoids
the last completed segment's bank (section 5). The next segment to write a
completed segment's bank is therefore at the earliest the one after its
successor, whose first sample comes at least 832 - 48 = 784 symbols (8,377
cycles) after D. A started segment reads its samples only in its last
prediction sweep, which ends by S + LANES + 4,163. That is at most D + 4,451
at LANES = 32 and D + 4,459 at LANES = 40. No estimate beat leaves during prediction sweeps, so
a stall cannot lengthen them. This margin rests on the nominal symbol rate.
Input that is faster on average can reach the running segment's bank first,
and the segment is then aborted (section 10.3).

The decision history holds 4,096 decisions in 512 words. A running segment
needs its own 104 words and the ceil(5 x LANES / 8) words before them. After D,
capture has written 3,264 - 8 x ceil(5 x LANES / 8) more decisions when it
completes the word just below the oldest of these, which is 3,104 at
LANES = 32 and 3,064 at LANES = 40. At the nominal rate that is about 33,200
and 32,700 cycles after D. The segment is aborted at that point if it still
has decisions to fetch (section 10.3). A stall that holds the segment from its
first beat on must therefore last about 28,000 cycles to abort it. In the
stall_30k run of the testbench the abort comes 33,170 cycles after D.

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
built as follows.

=====================  ==============================================================
Path                   Implementation
=====================  ==============================================================
SRAM read              Clock-to-output, then a register at the macro pins
Lane product           Shift and one adder for x, 3x, 5x or 7x, one's complement
                       sign, registered in the lane
Quadrant tree          Carry-save to two rows, then one adder, registered
Root                   Four quadrant sums and the old partial sum, saturate,
                       register, then write
Error                  Subtract, round and saturate in a stage of its own
Gradient               Product of the broadcast error, then a 26-bit accumulate
Pass-through           Input register at the west edge, a full cycle across,
                       output register at the east edge
Estimate, streams      Outputs from registers, inputs into registers except
                       ``est_ready`` (*CIR Tracker Interface*, section 2)
=====================  ==============================================================

At the placement of run lanes-32 (commit c0384a8) the worst setup slack in
mode func at the slow corner is +1.128 ns, with ideal clocks and parasitics
estimated from placement. The worst paths run from a lane's product into a
quadrant sum, and from the reads of S0 and E0 into their registers.

After the clock trees and routing of the clock-gated RTL (run signoff-3,
commit 4f7f580), the worst setup slack is +1.164 ns, on the reads of E0 into
their registers in the tree, where the macro's clock-to-output takes 6.9 ns
of the 8.6 ns arrival. The reduction tree keeps +1.181 ns (a lane's product
into a quadrant sum), the control broadcast +1.229 ns (a lane control into
the 26-bit accumulators) and the data broadcast +1.731 ns (the broadcast
error into a lane's product). Wire delay is at most 0.05 ns on any of these
paths. The run record *Post-Route Reduction Tree and Broadcast Paths*,
sections 2 to 5, lists the ten worst paths of each group with their cell and
wire delay, on the same layout rebuilt by run signoff-4.

7.6 Outline
-----------

The outline was fixed at RTL freeze from the placed area. At the placement of
the frozen RTL (``make place`` at commit 1ec8141) the standard cells
with scan take 541,366 um2 in 31,444 cells, which includes the scan
flip-flops, the clock gates, the tie cells and the buffers of placement's
repair, but not the clock tree. The seven macros take 587,844 um2. At the 46%
starting utilization, which is low because the center is wire-bound, the core
is

::

    (541,366 + 587,844) / 0.46 = 2,454,804 um2
    height = sqrt(2,454,804 / 1.6) = 1,238.65 um,   width = 1.6 x height = 1,981.84 um

The width is rounded up to whole 0.48 um sites and the height to whole
3.78 um rows, which gives a core of 1,981.92 x 1,239.84 um (4,129 sites by
328 rows, 1.599:1, long side east-west) and 46.0% utilization. With the
margins of section 8.1 the die is 2,001.12 x 1,262.52 um, or 2,526,454 um2.
The sign-off configuration holds the die area to this figure as a goal. The
floorplan check allows 4 points around 46%, to leave room for the clock tree
and for repair after it.

The earlier estimate of 500,000 to 535,000 um2 of cells had given a core of
1,945.44 x 1,217.16 um, on which the placements before the freeze were made.

7.7 Measured figures
--------------------

The sustained testbench run reads SWEEP_MAX over AXI and measures the update
latency at the ports over eight segments, including two lag steps from 48 to
0 symbols. It clears SWEEP_MAX after each reading that is not zero, so that
every sweep is logged with its length. It prints the longest sweep as
``FIGURE sweep_cycles``, the largest latency as ``FIGURE update_latency`` and
the number of completed segments without an update as ``FIGURE
missed_updates``. Its results are listed below, and every sweep and segment
of run signoff-4 is in the run record *Sustained Workload Run*.

=====================  ==========  =============  ==========  ================================
Figure                 Limit       Design         Measured    Run
                                   ceiling
=====================  ==========  =============  ==========  ================================
sweep_cycles           872         843 average    837         Sustained run (workload)
                                   (section 7.3)              of signoff-4, commit 62903a0
update_latency         8,800       8,692          8,502       Same run
missed_updates         0           0              0           Same run
=====================  ==========  =============  ==========  ================================

The largest latency is that of the segment after a lag step, 2 O - 8,370
(section 7.2). The same run at the other LANES, with cases generated for each,
gives 837 cycles, 0 missed updates and 2 O - 8,370 as the largest latency.
The design ceiling of the latency is W + O (section 7.1).

8 Floorplan
===========

8.1 Outline and pins
--------------------

The outline is a rectangle at 1.6:1 with the long side east-west, derived in
section 7.6. The core is 1,981.92 x 1,239.84 um inside a die of
2,001.12 x 1,262.52 um, with margins of
9.6 um (20 sites) east and west and 11.34 um (3 rows) north and south. Pins
are placed by interface on three edges as listed below, and the south edge has
none.

======  ==================================================  =====  ===============
Edge    Ports                                               Pins   Layers
======  ==================================================  =====  ===============
West    Samples, decisions, ``pt_in``                       91     Metal3, Metal5
East    Estimate, ``pt_out``                                140    Metal3, Metal5
North   AXI4-Lite, clocks, resets, test                     126    Metal2
======  ==================================================  =====  ===============

The sample and decision pins lie 20 to 140 um north of the pass-through
corridor, and the estimate pins 20 to 240 um north of it. The north pins fill
the gap east of S0, from 20 um east of S0 to 20 um short of the east core
edge. The ``pt_in`` and ``pt_out`` pins sit in line with the corridor of
section 8.4, in the order given in the *CIR Tracker Integration Notes*,
section 3.

8.2 Macros and channels
-----------------------

The macros stand in two rows along the north and south edges, with their pin
edges facing the center band. North-row macros are placed R0, because their
pins are on the bottom edge, and south-row macros MX. The planned positions
are for a 1,945 um core. They are scaled with the core width and rounded up to
the manufacturing grid, which gives the placed ranges below, measured from the
west core edge.

======  ===========  ======================  ============
Row     Instance     x range (um)            Orientation
======  ===========  ======================  ============
North   D0           0 to 416.64             R0
North   E0           465.68 to 1,151.16      R0
North   S0           1,205.46 to 1,622.10    R0
North   (pin gap)    1,622.10 to 1,981.92
South   D1           0 to 416.64             MX
South   E1           465.68 to 1,151.16      MX
South   S1           1,205.46 to 1,622.10    MX
South   T            1,671.13 to 1,907.93    MX
======  ===========  ======================  ============

Each macro has a keep-out of 10 um at its sides and 20 um at its pin edge.
Channels between macros must be at least 40 um and carry soft placement
blockages. The channels that result are listed below.

====================  ==========
Channel               Width (um)
====================  ==========
D0 to E0, D1 to E1    49.04
E0 to S0, E1 to S1    54.30
S1 to T               49.03
T to the east edge    73.99
====================  ==========

The floorplan check in CI measures the narrowest channel. The center band
between the rows is 800.30 um high at the E0 and E1 columns.

8.3 Logic placement
-------------------

Timing-driven global placement puts the logic in the center band at a target
density of 55%. Only the pass-through stages are held in regions
(section 8.4). The plan placed the lanes in a U that opens east around the
tree root at x = 800 um, with capture at the west end and the update unit,
estimate output and register file in the east part of the band. The flow does
not impose that order, and the placement of run lanes-32 met timing without
it. The decision stream runs from capture to lane 0 through two register
stages.

8.4 Pass-through corridor
-------------------------

The pass-through crosses the center at mid-height in a corridor of 30.24 um,
one 0.42 um track for each of the 72 bits. Between the two stages the corridor
carries a placement blockage of at most 25% density. Each stage's 72
flip-flops are held in a region 150 um deep and 90 um high at its own edge,
so the long hop of about 1,650 um has a full cycle. The pins alternate between
Metal3 and Metal5, so each layer keeps a free track between two pins.

8.5 Power grid
--------------

The grid uses Metal1 rails of 0.44 um under the rows and TopMetal1 straps of
3.2 um that run north-south, and the block's supply pins (VDD, VSS) are these
straps. VDD and VSS straps alternate 37.8 um apart, which gives each net a
strap every 75.6 um, the pitch of the chip's TopMetal2 grid. The first VDD strap is
centred 18.9 um from the west core edge. Each SRAM gets Metal5 straps of 2 um every
10 um across its Metal4 supply pins, joined to the TopMetal1 straps. The grid
step also leaves a short TopMetal1 VDD strap in the channel east of D0, D1,
E0, E1, S1 and T. The macros' array and periphery supplies both connect to
VDD.

TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's
TopMetal2 straps run east-west across the block. They are 10 um wide, and VDD
and VSS alternate 37.8 um apart. The chip places the block so that the strap
centres lie at the heights below, measured from the south die edge with k
counting from 0.

======  ===================  ======  ===========
Net     Strap centre y (um)  Straps  Feed points
======  ===================  ======  ===========
VDD     26.46 + 75.6 k       17      456
VSS     64.26 + 75.6 k       16      416
======  ===================  ======  ===========

The offset of 26.46 um (seven rows) centres the 33 straps on the die height,
so the outermost VDD straps lie 26.46 um inside the south and north die edges
and both ends of the block are fed alike. A width of 10 um, three times that of
the TopMetal1 straps, lets each crossing take a full array of TopVia2 cuts
across the 3.2 um strap. The 33 straps also cover 26% of the die, above the
kit's minimum TopMetal2 density of 25%.

The static IR drop limit is 3% per rail. It is analyzed with each supply fed
only where a chip strap crosses a TopMetal1 strap of the same net, at one ideal
point in the centre of each crossing. ``make power-sources`` derives these
points from the final layout for the sign-off configuration, and it stops with
an error when a net has no TopMetal1 strap or a crossing's centre is off the
net's wires or also on another net's. The resistance of the chip grid and of
its TopVia2 cuts belongs to the chip's share of the budget and is not part of
the analysis.

The drop in run ir-sources is listed below. It is taken at the typical corner
with the power of the sustained workload (33.6 mW).

======  ================  ==============  ==============================================
Net     Drop              Worst at (um)   Location
======  ================  ==============  ==============================================
VDD     0.083% (1.00 mV)  1,979.0, 582.3  Output buffers of ``pt_out`` at the east core
                                          edge, on the rail ends east of the last VDD
                                          strap
VSS     0.086% (1.03 mV)  566.2, 646.7    Repeaters of the pass-through hop along the
                                          north edge of the corridor
======  ================  ==============  ==============================================

Nearly all of the drop lies in the Metal1 rails and the vias below the
straps. With each supply fed over all its TopMetal1 pin shapes instead, the
same layout drops 0.082% on VDD and 0.085% on VSS (run ir-pins).

8.6 Fill and density
--------------------

The chip's fill does not enter a hardened block whose abstract covers its
area, so the block is delivered filled to the kit's density rules on every
layer that it owns. Fill is drawn into the merged GDS, on the fill datatype
(22) of Activ and Metal1 to TopMetal1, in a cell placed once in the block's top
cell. The database and the DEF carry no fill, so neither the router's check
nor parasitic extraction sees it. The kit's DRC deck checks its spacing.

Each layer is filled with the largest rectangle first, and the smaller ones
go into the space that remains. The sizes and spaces are listed below, in um.

=========  ===============================  =========  ============  ========  ============
Layer      Rectangles                       To shapes  Between fill  Die edge  Kept out of
=========  ===============================  =========  ============  ========  ============
Activ      4.8 x 4.8, 2.4 x 2.4, 1.2 x 1.2  1.5        0.6           1.5       Cells, SRAMs
Metal1     4.8 x 2.4, 2.4 x 2.4, 1.2 x 1.2  0.45       0.6           1.0       SRAMs
Metal2     4.8 x 4.8, 2.4 x 2.4, 1.2 x 1.2  0.6        0.6           1.0       SRAMs
Metal3     4.8 x 4.8, 2.4 x 2.4, 1.2 x 1.2  0.6        0.6           1.0       SRAMs
Metal4     4.8 x 4.8, 2.4 x 2.4, 1.2 x 1.2  0.6        0.6           1.0       SRAMs
Metal5     4.8 x 4.8, 2.4 x 2.4, 1.2 x 1.2  0.6        0.6           1.0
TopMetal1  8 x 8, 5 x 5                     3.2        3.2           3.2
=========  ===============================  =========  ============  ========  ============

No device layer may be added over a cell, so Activ fill lies only in the core
margins and in the halos around the SRAMs. Inside the rows, Activ comes from
the cells themselves, fill cells included. Metal1 fill lies
between the rails of the rows, mostly over fill cells. Metal1 to Metal4 keep
out of the SRAMs, whose own wiring fills those layers.

The global densities that the density rules of sign-off measured in run
signoff-3, on the layout of the clock-gated RTL, are listed below with the
kit's bounds.

==========  =======  =======  =======
Layer       Minimum  Maximum  Density
==========  =======  =======  =======
Activ       35%      55%      36.23%
GatPoly     15%               24.18%
Metal1      35%      60%      48.72%
Metal2      35%      60%      41.15%
Metal3      35%      60%      41.92%
Metal4      35%      60%      45.20%
Metal5      35%      60%      49.80%
TopMetal1   25%      70%      43.52%
TopMetal2   25%      70%      0.00%
==========  =======  =======  =======

Every 800 um window of Activ lies between 25% and 65%, and every one of
Metal1 to Metal5 between 25% and 75%. The chip's TopMetal2 straps of
section 8.5 bring that layer's density, so its global rule (TM2.c) is the one
rule that stays open for the block. It is listed as pending in the sign-off
configuration that adds the density rules.

9 Clock tree
============

``clk`` and ``aclk`` enter in the north pin gap. The ``clk`` tree reaches
4,581 flip-flops and the nine SRAM clock pins, 3,420 of the flip-flops through
67 clock gates, and the ``aclk`` tree the 70 flip-flops of the register file,
55 of them through 2 gates. In release 1.1 the ``aclk`` tree reaches 97
flip-flops, 81 of them through the 2 gates, with four leaf buffers added on
the write gate's clock, and the ``clk`` tree 3 more flip-flops on its existing
leaves. Every net of both trees drives at most 8 pins, the
kit's fanout limit. The tree builder's skew is bounded to 0.1 ns, which keeps
each SRAM clock pin within 0.076 ns before the mean of the ``clk``
flip-flops.

The ``aclk`` tree is about 1 ns shorter than the ``clk`` tree, so delay cells
are placed in series at its root until the registers on each side of the
crossing see the same mean insertion delay at the slow corner. The boundary
then keeps the 0.14 to 0.45 ns by which ``aclk`` follows ``clk`` at the
ports. Port budgets count from the mean clock arrival at the port registers,
so both constraint files are read again once the trees stand, and setup and
hold are repaired in both modes with the output ports included.

The figures of run signoff-3 are listed below. The boundary figures come from
the clock report of the final stage of that layout.

====================================  ==============================
Figure                                Value
====================================  ==============================
Mean arrival, clk (slow, fast)        1.628 ns, 0.696 ns
Mean arrival, aclk (slow, fast)       1.876 ns, 0.970 ns
Skew                                  0.085 ns
Port registers from the mean          0.031 ns
Clock-pin slew, typical corner        64 ps
Boundary, aclk after clk (slow)       0.17 to 0.48 ns
Boundary, aclk after clk (fast)       0.13 to 0.44 ns
====================================  ==============================

The arrivals of ``aclk`` include its source latency. The figures of each tree
and of the SRAM clock pins are given in the run record *Clock Trees*,
section 3.

9.1 Scan enable tree
--------------------

``scan_en`` enters in the north pin gap and drives the scan enable of every
flip-flop and the test enable of every clock gate. It is distributed by a
buffer tree that the placement stage builds after the last global placement
and before any repair. The enables are cut by recursive bisection of their
locations into the fewest clusters of at most 8, the kit's fanout limit, and
a buffer is placed at the centroid of each cluster. The buffers of each level
are clustered in the same way for the level above, up to a single buffer at
the pin. Each buffer is then sized from ``sg13g2_buf_1`` up to
``sg13g2_buf_16`` until the slew at its loads is under 0.3 ns by the
placement's wire estimate. The buffers and nets of the tree are marked
don't-touch, so the repairs of the later stages leave it as built.

The depth is the number of buffers between the pin and an enable. With n
enables and one buffer at the pin, a tree of fanout 8 needs ceil(log8(n))
levels. The scan check on the final layout fails a tree deeper than
ceil(log8(n)) + 1 levels, which is 6 for 4,097 to 32,768 enables.

Both modes hold ``scan_en`` by case analysis, so no timed path runs through
the tree. Its edge is reported on the routed layout in mode shift, one corner
at a time, with ``scan_en`` given the 16 ns input budget of that mode. The
figures of run signoff-3, with the parasitics that sign-off extracted for
each corner, are listed below.

====================================  ==============================
Figure                                Value
====================================  ==============================
Enables                               4,720 (4,651 flip-flops,
                                      69 clock gates)
Buffers by level, from the pin        1, 2, 10, 74, 590
Depth, largest fanout                 5, 8
Delay from the pin (slow, fast)       2.084 ns, 0.884 ns
Worst slew in the tree (slow, fast)   0.726 ns, 0.277 ns
Setup slack at the enables (slow)     20.531 ns
Hold slack at the enables (fast)      0.082 ns
====================================  ==============================

The worst slew lies at the test enables of the lane clock gates, which are
clustered with flip-flops far from them.
The slew limit of the enables in the kit's Liberty is 2.51 ns. The figures
before the tree was built, and the effect on the clock trees, are given in the
run record *Scan Enable Tree*.

10 Exceptional cases
====================

10.1 Pairing and length errors
------------------------------

A pairing, length or field-flag error discards every pair that is not yet
complete, sets its sticky flag and resynchronizes both streams. A completed
segment is never discarded. The next accepted segment counts the decisions
before its decision 0 as level 0, unless it was paired in the cycle of the
error itself. The rules for the events of one cycle are given in the *CIR
Tracker Interface*, section 3.2.

10.2 Waiting and skipped segments
---------------------------------

A segment is accepted for processing if ENABLE is 1 in the cycle in which
capture reports it complete, which is D + 2. ENABLE is not sampled again, so
an accepted segment starts or is skipped whatever ENABLE does later. A
segment that completes while ENABLE is 0 is ignored and not counted.

Segments never overlap. An accepted segment starts as soon as the tracker is
idle, provided that its start S is at most D + 256. A segment that cannot
start by then is skipped at that point and counted in SKIPPED, with
STATUS.SKIP set. A skipped segment does not consume the clear request, and its
decisions stay in the history.

10.3 Stalls and aborts
----------------------

When ``est_ready`` is low, the update unit stalls, then the drain chain, and
the sequencer holds the next sweep boundary. A stall of a few hundred cycles
makes the next segment wait, and a longer one has it skipped (section 10.2).

A running segment is aborted when capture is about to overwrite something that
it still needs. There are two causes.

* Capture writes the decision word just below the segment's oldest window
  word, base - ceil(5 x LANES / 8) - 1 (mod 512), where base is the word of
  the segment's decision 0. This is watched until the segment has fetched
  its last decision word. A write that reaches the macro up to 33 cycles
  before its last sweep ends aborts it, and a later one does not, also while
  a stall holds the end of that sweep.
* Capture writes into the running segment's sample bank before the segment's
  last prediction sweep has read it. The write goes ahead, and the segment is
  aborted. Only input faster than the nominal rate can cause this.

ABORTED and STATUS.ABORT count in the abort cycle. The remaining sweeps are
cancelled, and the sweep that the abort cuts is not counted in SWEEP_MAX. A tap
whose update began before the abort cycle is updated as usual. The other taps
go through the update with A = 0 and the value that the segment read, which is
zero in a cleared segment. They are sent and written back, and the tap store
holds exactly what was sent. The packet is completed with ``est_first`` and
``est_last``. An aborted segment is counted in neither SEGMENTS nor LATENCY.
The abort does not set the clear request again. The next segment that starts
uses the taps that were sent, so after an aborted cleared run the store holds
no tap from before the clear and no word that was never written.

10.4 Commands and resets
------------------------

ENABLE cleared lets the running segment and an accepted waiting one finish.
STEP is sampled at each start, and a clear request is consumed by the next
segment that starts. A field-sync segment sets the clear request when it
completes, also while ENABLE is 0. A request set in the cycle of a start stays
pending for the next start. A field-sync segment that starts therefore runs
cleared itself, and if it is skipped or ignored, its request passes to the
next segment that starts. The field flags set nothing when they arrive,
although ``smp_field`` can come up to 48 symbols before the last decision of
the segment before and ``dec_field`` while that segment waits to start. That
segment therefore never takes the request.

A field-sync pair that is discarded before it completes sets no clear request.
Its field flags were never confirmed, because a field-flag mismatch is itself
a cause of discard. The training symbols that a cleared run correlates against
also lie in the field-sync segment itself, and clearing its successor would
correlate over data symbols instead.

A core reset alone drops the stream beats until the next ``smp_seg``, ends
any estimate packet in progress, sets a clear request and restarts the
core-domain counters and flags at zero. The register file keeps its values and
the pass-through runs on. An AXI reset alone returns the registers to their
defaults with ENABLE clear. The running segment and an accepted waiting one
complete, and segments that complete afterwards are ignored. No port accepts a
transfer while the logic behind it is in reset. The outcome at the ports of
each command collision, and of each reset alone and both together, is given in
the *CIR Tracker Interface*, sections 8 and 10.

11 Release 1.1
==============

11.1 Latency alarm
------------------

The equalizer applies each estimate one segment late plus the update latency,
and a latency that stretches past its allowance, because ``est_ready`` is held
low, was visible only by polling LATENCY. Release 1.1 adds a programmable bound
and a sticky flag. LATENCY_LIMIT (offset 0x28) holds a 16-bit bound that
resets to the 8,800-cycle budget of section 7.1, and STATUS bit 7 (LATE) is
set when a recorded latency exceeds it. The register, the flag and every
collision and reset outcome are given in the *CIR Tracker Interface*, sections
7.3, 7.11, 8 and 10. Nothing else changes at the ports or in the register map.

LIMIT lives in the register file beside CTRL and STEP. Its two bytes load
behind the write gate that those registers share, each under its own strobe,
so the write data register now holds ``wdata[15:0]`` and a second strobe. The
core reads LIMIT straight from the ``aclk`` flip-flops, as it reads ENABLE and
STEP. LATE is a core flag beside the other sticky flags, and its clear is a
sixth write-one-to-clear pulse.

The latency timer stays 16 bits wide, and LATENCY shows the latency modulo
2^16 as before. A carry flip-flop beside the timer is cleared when a segment
starts and set in the cycle in which the 16-bit latency wraps from 0xFFFF to
0, so it first reads 1 at a latency of 65,536. It holds until the next start,
and a start wins over a wrap in the same cycle. The carry runs in every state,
because the timer does, so a stall in the last packet is counted, and the
free-running count while the tracker is idle never reaches a segment. LATE's
event is a segment end with the carry set or with the 16-bit latency greater
than LIMIT.

The change adds 30 flip-flops. On ``aclk`` these are LIMIT (16), write data
bits 15:7 (9), the second strobe and the sixth clear pulse. On ``clk`` they
are the carry, LATE and the edge register of its clear pulse. The 26 that load
under a write sit behind the existing write gate, so no gate is added.

11.2 Change by ECO
------------------

Release 1.0 is kept as released. Its RTL, testbench and test cases do not
change, and the 1.0 layout is still rebuilt from its frozen scripts. The
change is held as patches that the build applies to a copy, and the layout of
release 1.1 is made from the routed 1.0 database by a script of its own.

1. The patched RTL is synthesized with the released script.
2. The fan-in cones of the new registers and of the released registers whose
   next-state logic changed are copied from that netlist into the database
   under new names, and the released gates that they leave without loads are
   removed.
3. The new cells are placed beside the pins that they connect to, in room
   made by removing only the fill cells in their way. Every released cell is
   locked during each legalization, so none of them moves.
4. The new flip-flops are clocked from the leaf nets of their neighbours, and
   leaf, scan enable, reset and hold buffers are added where a net would
   otherwise exceed the fanout limit of 8.
5. The new flip-flops join the scan chain of their clock.
6. The changed nets are routed incrementally, antennas are repaired, fill
   cells return to the gaps, and the final views, the merged GDS and its fill
   are written as for 1.0.

Release 1.1 is signed off by a configuration of its own with the same limits,
a comparison with the 1.0 layout and its own goals on the cells added and
moved and the nets rerouted. The figures are given in the run record *Latency
Alarm ECO*.

12 Release 1.2: 133 MHz speed grade
===================================

12.1 Purpose
------------

The equalizer applies each estimate one segment late plus the update
latency, so the latency in time limits echo tracking at vehicle speed. Release
1.2 adds a speed grade of the block with a core clock of 133 MHz (7.5 ns) for
tracking at higher vehicle speed. The cycle counts do not change, so the
largest latency of the sustained run, 8,502 cycles (section 7.7), is 63.8 us
at 7.5 ns against 73.9 us at 8.695 ns.

The grade has the function, registers, memories, ports, outline, pins and pin
order of release 1.1. It is a new implementation of the 1.1 RTL (section 11),
synthesized at the new period and then placed and routed by the same flow,
and its RTL is unchanged. The 115 MHz grade stays as released in 1.1. The
grade is signed off by configurations of its own (``cir_tracker_133``, and
``cir_tracker_133_density`` with the kit's density rules) over locked limits
that hold the clocks and port budgets below, and otherwise the limits and
goals of release 1.1. Its sign-off also compares its ports, pins, pin order
and outline with the final layout of release 1.1.

12.2 Clocks and modes
---------------------

The clocks of the grade are listed below beside those of the 115 MHz grade.
``aclk`` is still ``clk`` divided by two outside the block.

================================  ================  ================
Item                              115 MHz grade     133 MHz grade
================================  ================  ================
``clk`` period, mode func         8.695 ns          7.5 ns
``aclk`` period, mode func        17.39 ns          15.0 ns
Both clocks, mode shift           40 ns             40 ns
Setup uncertainty                 0.26 ns           0.26 ns
Hold uncertainty                  0.05 ns           0.05 ns
``aclk`` source latency           0.14 to 0.45 ns   0.14 to 0.45 ns
================================  ================  ================

The source latency of ``aclk`` stands for the clock-to-output of the outside
divider, which does not scale with the period, so the grade keeps the window
of section 6.1. One set of constraints serves both grades, and the variable
``SPEED_GRADE`` (115 by default, or 133) selects the periods and budgets. In
mode func the wires from ``rst_n`` and ``scan_in`` and to ``scan_out`` are
bounded to one ``clk`` period (7.5 ns), and the wire from ``aresetn`` to one
``aclk`` period (15 ns). Mode shift is the same in both grades.

12.3 Port budgets
-----------------

The neighbours of the block run on the same clock, so each port budget keeps
the share of the period that it has in the 115 MHz grade. The periods stand
in the ratio 7.5 / 8.695 = 0.8626, and each budget is rounded up to 10 ps, in
the neighbours' favour.

::

    samples and decisions   3.5  x 0.8626 = 3.019   ->  3.02 ns
    estimate stream         4.35 x 0.8626 = 3.752   ->  3.76 ns
    pass-through            4.7  x 0.8626 = 4.054   ->  4.06 ns
    AXI4-Lite (aclk)        7.8  x 0.8626 = 6.728   ->  6.73 ns

The budgets of both grades are listed below. Inside is what remains in the
block between the pin and its register after the setup uncertainty, and the
*CIR Tracker Interface*, section 2, gives the rest of the port constraints.

=========================  =====  =============  =============  ==================
Interface                  Clock  115 MHz (ns)   133 MHz (ns)   Inside, 133 (ns)
=========================  =====  =============  =============  ==================
Samples, decisions (in)    clk    3.5            3.02           4.22
Estimate (in, out)         clk    4.35           3.76           3.48
Pass-through (in, out)     clk    4.7            4.06           3.18
AXI4-Lite (in, out)        aclk   7.8            6.73           8.01
All ports, mode shift      40 ns  16.0           16.0           23.74
=========================  =====  =============  =============  ==================

The pass-through input has the least room. After the setup, the clock derate
and the 5% derate of the data path, the input buffer and the wire to the first
stage have

::

    1.05 x (buffer and wire)  <=  7.5 - 4.06 - 0.26 - 0.32 - 0.10 = 2.76 ns
    buffer and wire           <=  2.63 ns

which the stage placement of section 8.4, within 150 um of the pins, leaves
mostly unused. In the 1.1 layout this path has +2.873 ns of slack, and the
grade was expected to take 1.195 - 0.64 = 0.555 ns of it. In run g133-2 the
worst of these paths (``pt_in[55]``) has +2.347 ns, 0.526 ns less than in
1.1. Its buffer and wire take 0.369 ns with the derate, so the room measured
on the layout is 2.72 ns, a little under the 2.76 ns derived above.

12.4 Stage budget
-----------------

At the slow corner a register-to-register stage of the grade has the
following budget, derived as in section 7.5.

::

    7.5 - 0.26 (uncertainty) - 0.32 (setup) - 0.10 (clock derate) = 6.82 ns
    1.05 x (0.45 clock-to-output + logic and wire)  <=  6.82 ns
    logic and wire                                  <=  6.05 ns

Every path between registers loses 8.695 - 7.5 = 1.195 ns against 1.1,
those between ``clk`` and ``aclk`` included, because each is timed over one
``clk`` period plus or minus the fixed window of ``aclk``. A read of E0 or E1
needs 1.05 x 6.6 = 6.93 ns of the 6.82 ns, so it cannot meet the stage on
balanced clocks. The paths with the least slack are known from the sign-off
timing of the 1.1 layout (final DEF of run signoff-6) and from
the first placement (run lanes-32). They are listed below with the estimate
at 7.5 ns, which is the 1.1 slack less 1.195 ns, and the plan for each.

+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| Path                           | Slack in   | Estimate  | Plan                               | Slack of the grade (ns)    |
|                                | 1.1 (ns)   | (ns)      |                                    |                            |
+================================+============+===========+====================================+============================+
| E0 and E1 reads into ``e0_q``, | +1.164     | -0.031    | Read-port clocks early             | +0.141 (E0 read)           |
| ``e1_q``                       |            |           | (section 12.5)                     |                            |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| S0 and S1 reads into ``s0_q``, | +1.175     | -0.020    | ``s0_q`` and ``s1_q`` clocked late | +0.254 (S0 read)           |
| ``s1_q``                       | (lanes-32) |           | (section 12.5)                     |                            |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| Lane product into quadrant sum | +1.181     | -0.014    | Synthesis at 7.5 ns, which maps    | +0.627                     |
|                                |            |           | the adders for the period          |                            |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| Control broadcast,             | +1.229     | +0.034    | Synthesis at 7.5 ns, with the      | +0.377, into ``prod[18]``  |
| ``ctrl_group`` into the lanes' |            |           | ``ctrl_group`` drivers sized for   | of lane 4                  |
| ``chain``, ``coef``, ``prod``  |            |           | their loads                        |                            |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| Lane decision ``dec`` into the | +1.263     | +0.068    | Synthesis at 7.5 ns                | +0.509, and at least       |
| lane product ``prod``          |            |           |                                    | +0.377 where a broadcast   |
|                                |            |           |                                    | path is worse              |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| Quadrant sums, and ``e0_q``,   | +1.419     | +0.224    | Placement as in 1.1. Any delay of  | +1.022 from the quadrant   |
| ``e1_q`` through ``old_sum``,  |            |           | ``e0_q`` or ``e1_q`` comes out of  | sums, +1.313 from ``e1_q`` |
| into ``root_sum``              |            |           | this slack.                        |                            |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+
| Clock gate enables             | +2.192     | +0.997    | Checked on the built clock tree,   | +1.272                     |
|                                |            |           | where each gate sees its early     |                            |
|                                |            |           | clock                              |                            |
+--------------------------------+------------+-----------+------------------------------------+----------------------------+

The sample read of 1.1 has +1.284 ns on routed clocks, so the estimate from
the first placement, with ideal clocks, is the worse of the two. Paths from
or to an AXI4-Lite port lose 2.39 - 1.07 = 1.32 ns, because the ``aclk``
period falls by 2.39 ns and their budget by 1.07 ns. The worst of them,
``axi_araddr`` into the read data register, has +2.322 ns in 1.1.

The slack of the grade in the table is setup at the slow corner on the routed
layout of run g133-2 with sign-off's parasitics, as the grade's run record
*Post-Route Paths by Group* gives it for each group. The lane decision path
has no group of its own, so its figure is taken from sign-off's worst path to
each endpoint in run record-1.2, on the same layout. Where a ``dec`` register
starts the worst path into a ``prod`` register, the least slack is +0.509 ns
(``dec[1]`` into ``prod[18]`` of lane 26). At the other ``prod`` registers a
broadcast path is worse, and the decision path has at least their slack,
+0.377 ns or more.

Every path of the table met. On balanced clocks (run g133-1) the E0 read took
6.89 ns with the derate and missed by 0.022 ns, and the skew of section 12.5
brings it to +0.141 ns. The lane products and the control broadcast came out
0.64 and 0.34 ns above their estimates, because synthesis at 7.5 ns maps their
adders and drivers for the period. The path from ``axi_araddr`` into the read
data register has +3.638 ns in run record-1.2, also well above its estimate.
The estimate started from the 1.1 layout, whose read multiplexer was changed
by the ECO, and the grade synthesizes the 1.1 RTL anew.

12.5 Planned skew
-----------------

The clock trees are built balanced as in section 9. The skew below is then
applied to the built ``clk`` tree, before setup and hold are repaired in both
modes, so that the repair sees it. The amounts are those of run g133-2.

+-------------------------+-----------+----------------------------------------------+----------------------------+
| Clock pins              | Direction | Reason                                       | Amount, slow corner        |
+=========================+===========+==============================================+============================+
| A_CLK (read port) of E0 | Early     | The read port's address and enable come from | 0.149 ns (E0) and 0.159 ns |
| and E1                  |           | registers with several ns to spare (+5.979   | (E1)                       |
|                         |           | ns in 1.1).                                  |                            |
+-------------------------+-----------+----------------------------------------------+----------------------------+
| ``s0_q`` and ``s1_q``   | Late      | Their next stage is the two-way multiplexer  | 0.128 ns (``s0_q``) and    |
| of capture              |           | into ``smp_word`` (+6.929 ns in 1.1).        | 0.129 ns (``s1_q``)        |
+-------------------------+-----------+----------------------------------------------+----------------------------+

The read-port clocks are planned 0.15 to 0.25 ns early, and the amount for
``s0_q`` and ``s1_q`` is set by the sample read on the built tree. The skew
script of the clock tree stage aims at +0.25 ns of setup on each read at the
slow corner. It feeds each read port's leaf buffer from the net one tree level
higher, which adds no cell. Two levels would have moved the read ports by
about 0.29 ns, beyond the plan, so the E reads stay short of the target.
``s0_q`` and ``s1_q`` are delayed by one ``sg13g2_buf_4`` on each of their
leaf nets, 8 cells in all. The write
port (B_CLK) of E0 and E1 keeps its place in the tree, and so do
the clocks of S0 and S1, because those pins also time the writes. ``e0_q``
and ``e1_q`` are not delayed, because they feed ``old_sum`` and the
five-operand root adder into ``root_sum``, whose slack would pay for any
delay (*CIR Tracker Design Review*, R30). A delay of either is limited to the
measured slack from it to ``root_sum``.

The early read-port clock adds its amount to the hold margin at the read-port
inputs and takes it from their setup. It also takes it from the hold margin
at ``e0_q`` and ``e1_q``, against a macro clock-to-output of at least 2.35 ns
at the fast corner. The late clock of ``s0_q`` and ``s1_q`` takes its amount
from the hold margin at their data and scan inputs. At the scan input of
``s0_q`` that margin is +0.168 ns at the fast corner in 1.1, and the hold
repair of both modes covers it. In run g133-2 the worst hold into ``s0_q`` and
``s1_q`` is +0.127 ns at the fast corner after the clock tree stage's repair,
against +0.183 ns before the skew. Sign-off's hold check passed in both modes
in runs g133-signoff and record-1.2.

The skew as built is listed below as the change of clock latency at each pin,
from the skew script's report of run g133-2.

====================  ===========  ===========
Clock pin             Slow (ns)    Fast (ns)
====================  ===========  ===========
A_CLK of E0           -0.149       -0.061
A_CLK of E1           -0.159       -0.065
``s0_q``              +0.128       +0.054
``s1_q``              +0.129       +0.054
====================  ===========  ===========

On the final layout of run g133-2 the read ports of E0 and E1 lie 0.25 ns
ahead of the flip-flops' mean arrival at the slow corner and 0.11 ns at the
fast corner, by the clock report of the final stage. The late sample
registers widen the spread of flip-flop arrivals at the slow corner from
0.109 to 0.224 ns.

12.6 Cycle budgets
------------------

The RTL and its cycle counts are those of 1.1, so the budgets of section 7
hold in cycles unchanged. A sweep takes at most 837 cycles against 872, O is
8,436 cycles at LANES = 32, W is 256, and the largest latency is 2 O - 8,370 =
8,502 cycles against 8,800 when segments arrive at 10.69 cycles a symbol.

What changes is the symbol rate in cycles. The ATSC rate of 10.762 MHz is
133.33 / 10.762 = 12.389 cycles a symbol at 7.5 ns, so at the grade's nominal
rate

::

    segment               832 x 12.389 = 10,308 cycles
    lag step of 48         48 x 12.389 =    595 cycles
    completions           784 x 12.389 =  9,713 cycles apart at least

A segment that starts at D1 + 4 sends its last beat at D1 + 8,440, and the
tracker can start the next one 3 cycles later, well before that segment
completes at D1 + 9,713 or later. No segment waits, and every latency is
O + 4 = 8,440 cycles (63.3 us). The buffer margins of section 7.4 grow in the
same way. The next segment to write a completed segment's sample bank starts
at least 9,713 cycles after D, against a last prediction sweep that ends by
D + 4,451. Capture reaches a running segment's oldest decision words
3,104 x 12.389 = 38,456 cycles after D, so a stall from the first beat on must
last about 33,400 cycles to abort the segment.

12.7 Workloads
--------------

The locked sustained workload feeds one sample a cycle at 10.69 cycles a
symbol, the ATSC rate at 115 MHz. At 7.5 ns that stream runs 16% faster than
the ATSC rate, so segments complete closer together and the tracker idles
less than it will in the chip. The latency and the power that the grade's
sign-off takes from this run are therefore upper bounds. A second run with
the same segments and lag steps at 12.39 cycles a symbol gives the figures
that the equalizer sees. Its sweeps are those of the locked run, and its
latency is O + 4 because no segment waits. The sign-off judges only the
locked run (*CIR Tracker Design Review*, R34). The figures are listed below.
The measured figures of the locked run are those of sign-off's bench and
power checks in run record-1.2. Those of the own-rate run come from run
sustained-133-1, which simulated both runs on the RTL and, for power, on the
grade's final netlist (run record *Sustained Runs of the 133 MHz Grade*,
section 2).

=====================  ======  ==========  ==========  ==========  ==========
Figure                 Limit   Locked,     Locked,     Own rate,   Own rate,
                               expected    measured    expected    measured
=====================  ======  ==========  ==========  ==========  ==========
sweep_cycles           872     837         837         837         837
update_latency         8,800   8,502       8,502       8,440       8,440
missed_updates         0       0           0           0           0
Power, typical corner  none    34.1 mW     34.16 mW    lower       31.22 mW
=====================  ======  ==========  ==========  ==========  ==========

Every figure came out as derived, and the run at the grade's own rate takes
8.6% less power than the locked run.

12.8 Floorplan
--------------

The outline, the macro positions and orientations, the channels, the
pass-through corridor and its stage regions, and the power grid are those of
section 8. The pins are copied shape for shape from the committed abstract of
release 1.1, so the pins and the pass-through order of the *CIR Tracker
Integration Notes*, section 3, hold for both grades, and either grade fits
the same place in the chip.

Synthesis at the tighter period was expected to add about 5% of cell area. On
the 562,604 um2 of cells of the routed 1.1 layout that gives

::

    (1.05 x 562,604 + 587,844) / 2,457,264 = 48.0%

of the core, inside the 4 points around 46% that the floorplan check allows.
The grade added far less. Its routed layout has 563,970 um2 of cells at
sign-off's count (run g133-signoff), 0.2% more than 1.1, and its utilization
is 46.9% of the core against 46.8% in 1.1 (run g133-2).

12.9 Fill
---------

The fill of releases 1.0 and 1.1 lies in the GDS alone, and the extraction of
sign-off does not see it (section 8.6). The grade's margins are thinner, so
the effect of its fill on timing must be known. It was measured once, by
extracting the layout of run g133-2 with and without the fill (``make
GRADE=133 fill-effect``). The fill shapes entered a copy of the final layout
as wires of a ground net, which bounds the effect of floating fill from above.
The capacitance rose from 242.327 to 277.172 pF (14.4%). Setup on a group's worst
path fell by up to 0.196 ns (clock gate enables) and by 0.079 ns on the
control broadcast, and hold by up to 0.020 ns. The E reads gained 0.044 ns,
because the fill slows their capturing clock more than the macro's output
wire.

Either the fill enters the database ahead of sign-off's extraction, or the
grade keeps a setup margin larger than that effect on every path. Every group
keeps such a margin, and timed over every endpoint the layout with fill keeps
+0.185 ns of setup and +0.040 ns of hold, so the grade takes the second and
keeps the fill in the GDS alone, as 1.0 and 1.1 do. The groups with and without fill are given in
the run record *133 MHz Speed Grade*, sections 5 and 6.

12.10 Power and IR drop
-----------------------

The locked workload runs the same cycles with the same toggles at a shorter
period, so its energy stays and its power grows with the frequency. The
workload of 1.1 takes 20,716 nJ over 80,928 cycles (run signoff-6), which
gives

::

    20,716 nJ / (80,928 x 7.5 ns) = 34.1 mW

at the typical corner, against 29.4 mW in 1.1. The static IR drop was
expected to grow in proportion, from 0.076% (VDD) and 0.081% (VSS) to about
0.09%, against the limit of 3% per rail.

The grade's power is simulated at 7.5 ns. Sign-off measured 34.16 mW in run
record-1.2, from 20,732 nJ over a run of 606.9 us, so the energy stayed within
0.1% of that of 1.1. The worst static drop of the same run is 0.088% on VDD,
about in proportion, and 0.058% on VSS, below that of 1.1, with its worst
point at another repeater of the pass-through hop. The power grid is
built by the same script on the same outline, so the feed points of section
8.5 serve the grade as well. Sign-off's IR check fed the grade's grid at the
same 456 VDD and 416 VSS points. The check of the feed points against the
grade's final layout (``make GRADE=133 power-sources-check``) passed in run
signoff-7.

13 Release 1.3: low-power revision
==================================

13.1 Purpose
------------

The tracker serves a mobile demodulator, whose power budget it must meet.
Release 1.3 is a low-power revision of the 115 MHz block. It has the function,
registers, memories, ports, outline, pins, pin order, port budgets and cycles
at the ports of release 1.1, so it replaces 1.1 in the chip with no change
around it. Its total power on the locked workload (``+test=workload``) at the
typical corner must be at most 26.5 mW, 10% below the 29.44 mW of release 1.1
(run signoff-6). Sweep cycles, update latency and missed updates stay at
837, 8,502 and 0.

Release 1.3 is built from the 1.1 RTL with a patch of its own, by the same
flow, as a new layout. It is signed off by the configurations
``cir_tracker_lp`` and ``cir_tracker_lp_density``, which hold the limits of
the 115 MHz block and compare the ports, pins, pin order and outline with the
final layout of release 1.1. Releases 1.0, 1.1 and 1.2 stay as released.

13.2 Where the power goes
-------------------------

Sign-off's power check divides the 29.44 mW of release 1.1's final layout
into the clock network (5.99 mW), the flip-flops (15.40 mW), the logic
(6.27 mW) and the SRAMs (1.79 mW), in run profile-1.1. The flip-flops take
most of it, and a flip-flop that stops clocking saves only about 2.5 uW of
its own with up to 3 uW of tree, so no single bank gives the 2.94 mW needed.
Release 1.3 therefore stops work whose result is discarded in several places,
as listed in section 13.3, and reworks the clock tree and the cell sizes in
the layout. The profile by unit, class and clock branch, and the saving of
each step, are given in the run record *Power Recovery*.

13.3 Gated and held banks
-------------------------

Release 1.3 adds the gates and hold conditions in the table below. Each
stops a bank, or the logic behind it, in cycles in which its value is not
used. A held bank keeps its last value, and the reason why that value is not
read is given with each. Every new gate is a ``clock_gate`` wrapper, so it
takes ``scan_en`` as its test enable and stays open while its domain is in
reset (section 6.3).

==================  =====  ===========================  ============================================
Bank                Gates  Opens (or passes) when        Held value unused because
==================  =====  ===========================  ============================================
Tree inputs         none   The group's product          A gradient product reaches only the
(8 lane groups,            registers hold a product of  quadrant sums, and the root never adds a
20 bits a lane)            a prediction sweep           quadrant sum of a gradient sweep
Quadrant sums       4      The symbol that the          The root loads only for a valid symbol
(88 flip-flops)            quadrant sums take next is   of a prediction sweep, whose quadrant sums
                           a valid symbol of a          were loaded in the cycle before
                           prediction sweep
Error broadcast,    1      The E read data registers    The lanes multiply the error only under
root (12)                  hold the data of an error    ``CTL_GRAD``, in gradient sweeps, and every
                           read                         error read of a gradient sweep reaches the
                                                        lanes in the same cycle as before
Error broadcast,    4, 8   One and two cycles after     As for the root, one and two stages later
quadrant (48) and          the root loads
group (96)
Read data at the    7      The cycle after a read of    The macro's output changes only on a read,
macro pins                 its macro (S0, S1, D0, D1,   so the held value is the one that the
(152)                      E0, E1, T)                   register would load without the gate
==================  =====  ===========================  ============================================

The tree inputs are held by a flag in each lane group that loads the group's
``CTL_GRAD`` control bit on the group's decision clock, together with the
product registers. While the flag is set, the group's products and their
negative flags reach the tree as zeros, so the four quadrant trees and the
wires from the lanes to the center do not toggle during the gradient sweeps
(about 4,160 of 8,890 cycles). The flag marks exactly the products that were
formed from the error operand. The lane's own accumulator still takes the
product itself. A product loaded by a window swap, such as the first one of
each gradient sweep, is formed from the tap and passes to the tree, where
the root ignores it as before.

The error broadcast of releases 1.0 to 1.2 also carries the low bits of each
partial sum read, because the E read data registers serve both reads. In
release 1.3 the root stage of the broadcast loads only the data of error
reads, and its quadrant and group stages follow one and two cycles later, so
the error fan-out to the 32 lanes does not toggle outside the gradient
sweeps. The control broadcast is read in every cycle of a sweep and drives the
enables of the lane gates, so it is not gated. The pass-through loads in every
cycle by function, and the symbol pipeline of the tree carries a valid symbol
in 8,320 of 8,890 cycles, so neither is gated.

A read data register is clocked in the cycle after its macro's read, which
is the cycle in which it loads the macro's new output. Between reads the
macro holds its output, so the gated register holds the same value that the
ungated one would load. The only difference is before the first read after a
reset, when the gated register keeps its reset value of zero. No read data is
used before the read that brings it.

Every new enable is taken from a flip-flop, directly or through two gates
for the quadrant sums, so that it keeps the margin of the existing enables.
The gates and holds add 23 flip-flops: the eight hold flags, one copy of each
macro's registered read enable (7), the error read delayed to the cycle in
which the E read data registers hold its data (3), and that flag delayed
once at the root of the broadcast (1) and again in each quadrant (4).

Section 6.3 gives one gate to the registers that share an enable. The
quadrant sums and the quadrant and group stages of the error broadcast break
that rule on purpose, with one gate for each quadrant or lane group. Their
banks lie in different quadrants of the array, and a gate beside each bank
keeps the clock wire behind it short, since that wire toggles whenever the
gate is open. Where
section 13 and sections 6.3 and 9 differ, section 13 holds for release 1.3.
With these changes the RTL places 93 gates, 91 on ``clk`` and 2 on
``aclk``. The flip-flops, the gated share, the scan chains and the scan
enables of release 1.3 are given in section 13.6.

13.4 Assertions
---------------

Each gate and hold condition of section 13.3 is checked by assertions in a
file of its own that is compiled with the RTL in the sign-off bench, coverage
and mutant runs. For each one, an assertion checks that the held value is not
used in a cycle in which it is held, and another that its enable is low in
its unused window. A bank is held in a cycle when it did not load at the edge
that began that cycle. The windows follow the valid and kind bits of the
symbol pipeline at the bank's own stage, and not the sweep counter, since the
stages of two sweeps overlap at each turnaround.

============================  =================================================
Bank                          Unused window (enable low)
============================  =================================================
Tree inputs                   The group's product registers hold a product
                              formed under ``CTL_GRAD``
Quadrant sums                 The stage that the sums load from holds no valid
                              symbol, or a symbol of a gradient sweep
Error broadcast               The lane controls at the stage show a symbol of
                              a prediction sweep (``CTL_DEC_SHIFT`` set,
                              ``CTL_GRAD`` clear)
Read data registers           The cycle does not follow a read of the macro
============================  =================================================

The tree inputs are checked in two parts. The lane array checks that each
group's flag is set exactly for the products formed under ``CTL_GRAD``, and
the tree checks that no gradient symbol reaches the root sum. A single check
that names the lane array and the tree at once cannot be attached, because
sign-off's RTL readers either keep the units apart or flatten the top. The
alignment of the two parts, which the pipeline depths of section 4.2 fix, is
covered by the testbench, whose estimates fail when the quadrant sums load
one stage early or late.

An abort can leave up to three error reads in flight, and their data still
passes the error stages while the lane controls are zero. The lanes do not
use it, so the window of the error broadcast is the prediction sweeps and not
every cycle without an error read.

The mutant check elaborates the RTL with its assertions left out and draws
its mutants from the design alone, so these assertions do not act in mutant
runs. A gate held open there changes no port, and is either replaced by the
check's own proof that it changes no output, or counted as a survivor. The
mutant check runs on the patched RTL at seeds 1 and 2 before layout, and its
survivors are listed by place in the run record.

13.5 Timing with fill
---------------------

Setup and hold must stay positive in every mode and corner, and also when
the metal fill is counted as grounded metal on release 1.3's own routed
layout. The fill's effect is measured by path group before and after the
downsizing of section 13.6, and each downsized path keeps a setup slack above
the effect measured on its group. The enables of the new gates and the
isolated lane products are groups of their own in that measurement and in the
post-route path report.

13.6 Clock tree and cell sizes
------------------------------

The clock tree of release 1.3 is built from ``sg13g2_buf_2``, ``_4`` and
``_8``, with ``sg13g2_buf_8`` at the root of each tree. Releases 1.0 to 1.2
also use ``sg13g2_buf_16``, which the tree builder puts at the root of every
gated branch. A branch behind a gate holds at most 104 flip-flops, which a
``sg13g2_buf_8`` drives through its leaf buffers with the slew limits met, so
the larger buffer only adds internal power in each cycle in which its gate is
open. The clock gates are placed by the placer beside their banks (the
median distance from a gate to the centroid of its flip-flops is 13 um), so
no script moves them.

Cells on paths with setup margin are not downsized. Most logic cells are of
the smallest size already, and a trial that traded the setup margin above
0.5 ns for power saved nothing that the power check could measure (run
record *Power Recovery*, section 4).

In the layout of release 1.3, 3,905 of the 4,704 flip-flops (83.0%) are
clocked through its 93 gates. The flip-flops form seven chains of 658 or 659
on ``clk`` and one of 97 on ``aclk``, and ``scan_en`` reaches 4,797 enables
(4,704 flip-flops and 93 gates) through 688 repeaters.

14 Release 1.4: compact outline
===============================

14.1 Purpose
------------

Release 1.4 fits the 115 MHz block into a chip floorplan that has less room
for it. It is release 1.3 in a smaller outline. The RTL (the 1.1 change and
the 1.3 patch), the memories, the clocks, the modes and the port budgets are
those of release 1.3, and so are the edge of every pin and the order of the
pins along each edge. The ports, registers and timing budgets do not change,
and the *CIR Tracker Interface* holds for release 1.4 as it stands. The pin
positions change with the outline, and the chip must place the new abstract
in place of the old one.

Release 1.4 is built by the same flow from the 1.3 source with ``make
REVISION=compact``. It is signed off by the configurations
``cir_tracker_compact`` and ``cir_tracker_compact_density``, which hold the
limits of the 115 MHz block. Their own goals are a die of at most
2,000,000 um2, the power bound of release 1.3 (26.5 mW) and the sweep
cycles, update latency and missed updates of release 1.3 (837, 8,502 and 0).
Releases 1.0 to 1.3 stay as released.

14.2 Outline
------------

The outline of releases 1.0 to 1.3 was sized for the 46% starting utilization
of the requirements, which was set low because the center was expected to be
wire-bound (section 7.6). That figure stays with those releases. Release 1.3
routes at 46.9% of its core, with about 565,000 um2 of standard cells beside
the 587,844 um2 of macros, and its standard cells cover about a third of the
free area of the center band. The chip needs a smaller block, and release 1.4
is therefore sized by its macro rows, at about 58% placed utilization. The
floorplan check of the compact level holds the placement to 58% within
4 points.

The core width is set by the south row. D1, E1 and S1 with two channels of
40 um take 1,598.77 um, and the tap store, turned at the south-east corner
and 40 um further east, ends 1,757.58 um from the west core edge
(1,638.80 + 118.78 um). At 1.6:1 that width needs 1,098.49 um of height,
which rounds up to 291 rows. The width is then 1.6 times that height,
rounded up to whole sites.

::

    height = 291 x 3.78 um                      = 1,099.98 um
    width  = 1.6 x 1,099.98 um = 1,759.97 um    -> 3,667 sites = 1,760.16 um
    core   = 1,760.16 x 1,099.98 um             = 1,936,141 um2  (1.600:1)
    die    = 1,779.36 x 1,122.66 um             = 1,997,616 um2

The margins are those of section 8.1 (20 sites and 3 rows), and the tap store
ends 2.58 um short of the east core edge. A 292nd row gives a die of
2,004,342 um2, over the goal, and 290 rows give a core too narrow for the
south row. Only 291 rows meet both. The scaling rule of the released
outline, applied at 60% to 565,000 um2 of cells and rounded up, gives 3,653
sites by 290 rows instead. That core is 1,753.44 um wide, and the south row
with channels of exactly 40 um (1,757.55 um) ends 4.11 um past its east
edge.

The two outlines compare as follows.

=================================  ==========================  ==========================
Item                               Release 1.3                 Release 1.4
=================================  ==========================  ==========================
Core (um)                          1,981.92 x 1,239.84         1,760.16 x 1,099.98
Sites by rows                      4,129 by 328                3,667 by 291
Core area (um2)                    2,457,264                   1,936,141
Die (um)                           2,001.12 x 1,262.52         1,779.36 x 1,122.66
Die area (um2)                     2,526,454                   1,997,616
Placed utilization, check          46%, 42% to 50%             58%, 54% to 62%
Utilization at 565,000 um2         46.9%                       59.5%
Center band at E0 and E1 (um)      760.30                      620.44
=================================  ==========================  ==========================

The cell area of the placement at RTL freeze (541,366 um2, section 7.6) gives
(541,366 + 587,844) / 1,936,141 = 58.3% of the new core, and 565,000 um2
gives 59.5%. The center band is measured between the pin-edge keep-outs of
E0 and E1.

14.3 Macros
-----------

With the tap store at the east end of the south row, as in releases 1.0 to
1.3, that row would need 1,875.57 um with channels of 40 um. The tap store T
therefore stands turned at the south-east corner (R270), 118.78 um wide and
236.80 um tall, with its pins facing west into the channel from S1. The other
six macros keep their rows, their order and their orientations (section 8.2).
The plan gives each x position from the west core edge, and the floorplan
places each macro flush with the north or south core edge. The lower-left
corners in the die are listed below.

========  ============  ==============  ======================  ===========
Macro     Row           x (um, core)    Lower left (um, die)    Orientation
========  ============  ==============  ======================  ===========
D0        North         0               9.60, 992.54            R0
E0        North         456.64          466.24, 891.55          R0
S0        North         1,182.13        1,191.73, 919.98        R0
D1        South         0               9.60, 11.34             MX
E1        South         456.64          466.24, 11.34           MX
S1        South         1,182.13        1,191.73, 11.34         MX
T         South-east    1,638.80        1,648.40, 11.34         R270
========  ============  ==============  ======================  ===========

The channels between D and E and between E and S are 40.00 um, and the
channel from S1 to T is 40.03 um. Each carries a soft placement blockage.

Each macro keeps cells 10 um from its sides and 20 um from its pin edge. The
rows are cut around every macro with 10 um to the east and west and 20 um to
the north and south, which serves the six macros whose pins face north or
south. T's pins face west, where the cut gives 10 um, so the floorplan adds a
hard placement blockage 20 um wide along T's west edge (*CIR Tracker Design
Review*, R49). The blockage reaches 10 um beyond T's north end, where it meets
the cut rows (R51). The floorplan check takes each macro's pin edge from the
edge that most of its signal pins touch.

14.4 Pins
---------

Every edge keeps the ports and the pin order of release 1.3 (section 8.1 and
the *CIR Tracker Integration Notes*, section 3). Their positions are listed
below.

======  =====  ===============  ==================================================
Edge    Pins   Layers           Position
======  =====  ===============  ==================================================
West    91     Metal3, Metal5   Offsets of release 1.3 from the corridor
East    140    Metal3, Metal5   Offsets of release 1.3 from the corridor
North   126    Metal2           Centres 0.96 um apart, x = 1,629.12 to 1,749.12 um
======  =====  ===============  ==================================================

The west and east pins keep their distances from the pass-through corridor,
which stays at the core's mid-height. ``pt_in[0]`` and ``pt_out[0]`` are
centred at y = 546.42 um, against 616.14 um in release 1.3, and every west and
east pin lies 69.72 um further south than there. The sample and decision pins
lie 20 to 140 um north of the corridor, and the estimate pins 20 to 240 um
north of it. The pass-through pins alternate between Metal3 and Metal5 one
0.42 um track apart, as in section 8.4.

The north pins stand two Metal2 tracks (0.96 um) apart in the order of release
1.3. The 126 pins span 120 um between the first and last centres. The pin gap
is set back 20 um from S0 (east edge at 1,608.37 um) and 20 um from the east
core edge (1,769.76 um), which leaves 121.39 um, and the pins are centred in
it on the Metal2 tracks. All of them fit on Metal2.

14.5 Pass-through corridor
--------------------------

The corridor of section 8.4 keeps its width of 30.24 um and stays centred on
the core's mid-height, now at y = 561.33 um. It runs from y = 546.21 to
576.45 um and carries a placement blockage of at most 25% density between the
stage regions (x = 159.60 to 1,619.76 um). Each stage's 72 flip-flops are held
within 150 um of their edge, in a region 90 um tall from y = 516.33 to
606.33 um.

14.6 Power grid
---------------

The core grid is that of section 8.5. Metal1 rails run under the rows, and
TopMetal1 straps of 3.2 um run north-south, VDD and VSS 37.8 um apart, so
that each net has a strap every 75.6 um. The first VDD strap is centred
18.9 um from the west core edge, and the supply pins are the TopMetal1
straps. The six macros that are not turned keep their Metal5 straps of 2 um
every 10 um over their Metal4 supply pins, joined to the TopMetal1 straps
above.

Turned, T's Metal4 supply stripes run east-west. A Metal5 strap that crosses
them runs parallel to the TopMetal1 straps and meets none of them. T's stripes
lie in three groups. The 20 VSS! stripes and 4 of the VDD! stripes run across
the whole macro. The other 16 VDD! stripes cover only the periphery at the pin
edge, from x = 1,648.40 to 1,687.23 um, and the 16 VDDARRAY! stripes cover the
array beyond it, from x = 1,693.87 to 1,767.18 um. The core's VSS straps cross
all VSS! stripes. Of its VDD straps, the one at x = 1,691.70 um crosses only
the 4 full-length VDD! stripes, none crosses the periphery stripes, and the
one at x = 1,767.30 um overlaps the array stripes by only 1.5 um. The
floorplan therefore adds three VDD TopMetal1 straps over these two groups,
each in a gap between the core's straps, centred in it and at least 5 um from
them. They run the core's full height, so the rails join them to the grid, and
via stacks from Metal4 to TopMetal1 join them to T's stripes where they cross.
This realizes the fix of finding R46 (*CIR Tracker Design Review*), but
differs from its wording in two ways. The added straps are not confined to T,
and VSS! gets no strap of its own, because the core's VSS straps already reach
all of its stripes. The straps over T are listed below.

=============  =====  ======  ================================================
x (um, die)    Net    Strap   T's stripes crossed
=============  =====  ======  ================================================
1,653.90       VSS    Core    20 VSS!
1,673.86       VDD    Added   16 VDD! (periphery), 4 VDD! (full length)
1,691.70       VDD    Core    4 VDD! (full length)
1,708.38       VDD    Added   16 VDDARRAY!, 4 VDD! (full length)
1,729.50       VSS    Core    20 VSS!
1,748.40       VDD    Added   16 VDDARRAY!, 4 VDD! (full length)
1,767.30       VDD    Core    None (1.5 um over VDDARRAY!, no via)
=============  =====  ======  ================================================

Each added strap thus meets 20 stripes. The sign-off macros and grid checks
must find every supply pin of T connected.

14.7 Feed points
----------------

The chip grid is that of releases 1.0 to 1.3 (section 8.5). Its TopMetal2
straps are 10 um wide and run east-west with VDD at y = 26.46 + 75.6 k um and
VSS at y = 64.26 + 75.6 k um from the south die edge. The die of release 1.4
lies under 15 VDD straps (k = 0 to 14) and 14 VSS straps (k = 0 to 13). The
next VSS strap would be centred on the north die edge and is not counted.
The static IR drop is analyzed with each supply fed only where a chip strap
crosses a TopMetal1 strap of the same net, T's added straps among them, and
the limit is 3% per rail. The feed points are generated from the final
layout of release 1.4 by the project's feed point generator, as in section
8.5, into the fragment ``signoff/cir_tracker_compact.power.toml`` that the
sign-off configurations of release 1.4 read.

14.8 Fill
---------

Release 1.4 is filled as in section 8.6, except on Metal2 and Metal3. The
smaller die leaves less room between the wires on those layers, and with the
spacings of section 8.6 (0.6 um) their global density comes to 34.7%, below
the kit's minimum of 35%. Release 1.4 therefore fills Metal2 and Metal3 at the
kit's least fill spacings, 0.42 um to other shapes (M2Fil.c, M3Fil.c) and
0.42 um between fill shapes (M2Fil.b, M3Fil.b), which raises their density to
38.4% and 38.6% (run record *Compact Outline*, section 8). The rectangles are
those of section 8.6, and the largest, 4.8 um square, stays under the kit's
maximum fill width of 5 um. TopMetal2 stays unfilled, and its global density
(TM2.c) stays the pending rule. The compact revision sets this with
``FILL_ARGS = --dense Metal2 Metal3``, and releases 1.0 to 1.3 keep their
fill (*CIR Tracker Design Review*, R52).

The fill lies in the GDS alone (section 8.6). As in release 1.3 (section
13.5), its effect on timing is measured on release 1.4's own routed layout
with this fill, counted as grounded metal, and setup and hold must stay
positive with it in every path group. In run fill-1.4 the wire capacitance
rises by 13.85%, and the worst slacks with the fill are +1.222 ns of setup
and +0.059 ns of hold.

15 Releases 1.2.1 and 1.4.1: saturating sweep timer
===================================================

15.1 Change
-----------

Releases 1.2.1 and 1.4.1 are releases 1.2 and 1.4 with one change in the
sequencer. The 16-bit sweep timer holds at 0xFFFF instead of counting on
through zero, so SWEEP_MAX keeps a sweep that an estimate stall holds for
2^16 cycles or more as the *CIR Tracker Interface*, section 7.7, gives it.
The timer still restarts at 1 in the first cycle of each sweep, so shorter
sweeps read as before. Nothing else changes at the ports,
in the register map or in the cycles of the schedule. Release 1.2.1 is the
133 MHz grade and release 1.4.1 the compact 115 MHz block, and each takes its
base's place in the chip with the same abstract.

15.2 Change by ECO
------------------

Releases 1.2 and 1.4 are kept as released and are still rebuilt by their own
scripts. The change is held as patches over copies of the 1.1 and 1.3
sources, and each new layout is made from its base's routed database by the
steps of section 11.2. The patched RTL adds no flip-flop, so only the
next-state cones of the 16 timer registers are replaced. One step follows the
incremental route. The ECO's own gates are sized and buffered, with every
other cell fixed, until their paths meet setup with a margin above the fill
effect measured on the base (0.2 ns for release 1.2.1, section 12.9, and
0.5 ns for release 1.4.1, section 14.8). These paths are timed with the
extraction of the hand-off views, because the router's own extraction read
the new timer path of the 133 MHz grade about 0.2 ns better than sign-off.

Each release is signed off by a configuration of its own with its base's
limits and goals, a comparison with the base's final layout that keeps its
ports, pins, pin order, outline and placement except the removed gates, and
goals of its own on the cells added and moved and the nets rerouted. The
design's testbench gains two runs that hold a sweep for more than 65,536
cycles, clear SWEEP_MAX during the stall and expect 0xFFFF (``sweep_hold`` in
gradient sweep 1 and ``sweep_hold_last`` in the last sweep). They take the
place of the two LATENCY_LIMIT collision runs of release 1.1, which move to a
second testbench, because sign-off allows twelve runs in the first. The figures are given in the run record *Sweep Timer
ECO*.
