.. ----------------------------------------------------------------------------
.. clock_gating.rst   Clock gates on every bank with an enable
.. ----------------------------------------------------------------------------

=============
Clock Gating
=============

1 Finding
=========

The requirements ask for full scan with clock gating throughout. The frozen
RTL gated only the lanes (32 gates) and the packing registers of capture
(2 gates). The tree, the update unit, the sequencer, the register file and the
rest of capture loaded their banks through enable multiplexers in every
cycle. The gating report (``make gating-report``, ``flow/gating_report.tcl``),
which traces the clock pin of each flip-flop back through repeaters to a gate
or a port, gave the following on the placement of the frozen RTL (run
gating-base)::

    unit             flip-flops    gated     share  gates
    u_capture               716       31      4.3%      2
    u_lanes                2576     2560     99.4%     32
    u_sequencer             266        0      0.0%      0
    u_tree                  289        0      0.0%      0
    u_update                315        0      0.0%      0
    total                  4651     2591     55.7%     34

The report stops with an error, and gives no figures, when a clock pin has no
net, when a clock net is driven by anything but a repeater, a gate or a port,
or when a gate drives no flip-flop. Each of the three was planted once in a
copy of this placement, and the report failed on each. A missing layout ends
it with status 2.

2 Change
========

Every bank that holds its value under an enable for most of a segment now
loads through a ``clock_gate``, with ``scan_en`` as its test enable, and the
registers of one enable share one gate. Where a bank loads under several
conditions (the maxima, the register file's write side, the stream readers),
the gate opens on any of them and the register keeps its own choice. Most
enables are a flip-flop or two levels of logic. The deepest are those of
capture, which follow from the pairing logic as the two packing gates already
did. The RTL gained 35 gates, 33 on ``clk`` and 2 on ``aclk``. The banks are
listed in the *CIR Tracker Specification*, section 6.3. No register was
renamed, and no port or cycle count changed.

The first testbench run of the new RTL failed 7 of its 9 runs, each at its
first read of STEP::

    BENCH FAIL cycle 6218: STEP reads 00000000, expected 0000000a
    BENCH FAIL cycle 14648: packet 0 beat 0 is ffff000000000001, model ffcf0002fff40023

The same runs passed in the four-state simulator. In the sign-off's two-state
simulation the synchronized AXI reset can start low, and its reset pins then
see no edge. The write gate of the register file stays closed throughout the
reset. CTRL and STEP therefore kept their random start values. The wrapper now
holds its gate open while the reset of its domain is asserted, so that every
bank takes its reset value at a clock edge. In silicon the banks are held in
reset either way. The testbench then passed at the sign-off's seed and at
seven further start seeds of the two-state simulation.

3 Results
=========

The figures before and after the change are listed below. Run gating-base is
the committed placement of the frozen RTL at commit fd41f92, and runs
gating-synth and gating-place are the new RTL on the same flow. Slack is in
mode ``func`` at the slow corner with ideal clocks and parasitics estimated
from placement. The gate enable slack is the worst clock-gating setup check
over all ``GATE`` pins.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Flip-flops                      4,651            4,651
Flip-flops behind a gate        2,591            3,475
Share                           55.7%            74.7%
Clock gates                     34               69
Cells at synthesis              27,593           26,306
Cells at placement              31,542           29,875
Buffers, ties at placement      3,033, 1,018     2,898, 1,020
Setup WNS, TNS at placement     +1.137 ns, 0     +1.189 ns, 0
Worst slack at a gate enable    +2.939 ns        +2.700 ns
Utilization (floorplan check)   46.0%            45.6%
==============================  ===============  ===============

The share by unit after the change is as follows::

    unit             flip-flops    gated     share  gates
    u_broadcast             273        0      0.0%      0
    u_capture               716      473     66.1%     20
    u_lanes                2576     2560     99.4%     32
    u_pass                  144        0      0.0%      0
    u_regs                   68       55     80.9%      2
    u_sequencer             266      123     46.2%      7
    u_tree                  289       36     12.5%      2
    u_update                315      228     72.4%      6
    total                  4651     3475     74.7%     69
    smallest bank 10 flip-flops behind u_capture.u_gate_smp_pack.u_cell

The enable multiplexers that the gates replace account for the 1,287 cells
fewer at synthesis. The placed count is now 1,125 below the 31,000 at which
LANES was chosen. The placements at the other values of LANES were not
repeated.

The worst gate enable is the grant of a decision stream's reader, which
arrives at 5.59 ns through the pairing and write logic of capture::

    u_capture.dec_count[6] -> u_capture.g_reader[0].u_gate_reader.u_cell/GATE
    5.587 arrival, 8.287 required (0.148 ns gate setup), slack 2.700 (MET)

The flip-flops left ungated load in every cycle (the pass-through, broadcast,
the tree's quadrant sums and symbol pipeline, the read data registers at the
macro pins, the sequencer's delay lines and timers) or sit in banks of ten or
fewer.

4 Verification
==============

The new RTL passed the following runs.

=====================  =========================================  ===============================
Run                    What                                       Result
=====================  =========================================  ===============================
gating-function        Sign-off checks lock, design, bench,       PASS. sweep_cycles 837,
                       mutants and coverage, seed 1               update_latency 8,502,
                                                                  missed_updates 0
                                                                  Coverage 100% of lines
                                                                  (1,015), 99.0% of branches
                                                                  (406 of 410). Mutants 26 of
                                                                  30, 19 of 20 in control
gating-mutants-2       Mutant check at seed 2                     PASS. Mutants 28 of 30, 18 of
                                                                  20 in control
gating-fourstate       Four-state reset check and review run      PASS, 515 checks, review run
                                                                  BENCH PASS
gating-synth           Synthesis and equivalence of its netlist   Proved equal (exit 0)
                       with the RTL
gating-place           Floorplan, scan, power grid, placement,    Placed, floorplan and scan
                       gating report, floorplan and scan checks   checks pass, scan_en reaches
                                                                  the 69 gates
=====================  =========================================  ===============================

The sustained run gives the same figures as on the frozen RTL. The nine
testbench runs were repeated with the testbench of commit fd41f92 at seeds 1
and 2, and all passed. The mutants that survive and their reasons are in
*Testbench Mutant Runs*, section 5.

5 Routed layout and whole sign-off
==================================

The gated RTL was then taken through the clock trees, routing and the GDS
with the scan_en tree of the *Scan Enable Tree* record. Run int-1 ran 22
sign-off checks on that layout, and run signoff-3 (commit 4f7f580) was a
whole sign-off run on it, which ended with SIGNOFF PASS. The figures of
signoff-3 and of signoff-2, the last whole run before the change, are listed
below. Power is sign-off's, at the typical corner on the workload run
simulated on the final netlist. The gate enable slack is the worst setup
check at a ``GATE`` pin in mode func at the slow corner, from sign-off's
timing tables.

==================================  ===============  ===============
Figure                              signoff-2        signoff-3
==================================  ===============  ===============
Clock gates                         34               69
Flip-flops behind a gate            2,591 (55.7%)    3,475 (74.7%)
Cells placed, without fill          32,799           31,634
Cells in synthesis (sign-off)       27,586           26,299
Power                               33.631 mW        29.409 mW
Clock network power                 not recorded     5.981 mW
Worst gate enable setup, slow       +3.241 ns        +2.212 ns
Setup, hold (worst)                 +1.122, +0.042   +1.164, +0.049
==================================  ===============  ===============

The worst gate enable now runs from the core reset synchronizer, through the
term that holds a gate open in reset, to a stream entry gate of capture. The
gating hold checks at the fast corner keep at least +0.366 ns. The routed
layout has 1,165 cells fewer than signoff-2's, of which 1,287 fewer come from
synthesis, while the scan_en tree and the larger clock trees add buffers. The equivalence of
the final netlist (make equiv, exit 0), gate-level simulation, the four-state
runs and the scan shift simulation passed on this layout.

6 Not run
=========

Power was measured at the typical corner only, on the workload run without
cell delays, so glitch power is left out. The two-state simulator warns that
five arrays of capture (``fifo_mem``, ``unpack_word``, ``unpack_stop``,
``stream_word``, ``stream_window``) are written from blocks on different
gated clocks. The warning does not change the result, and every run passed.
