.. ----------------------------------------------------------------------------
.. design_review.rst   Review findings on the CIR tracker plan
.. ----------------------------------------------------------------------------

=========================
CIR Tracker Design Review
=========================

1 Review
========

The architecture plan of the CIR tracker, which became the *CIR Tracker
Specification*, was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
that they could show, each with its failing case. The plan was then fixed as
below, and no requirement was eased. Later work that changes the architecture
gets the same review.

2 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. The single names in the last column (workload, cleared, pairing,
stall_7k, stall_30k, resets, passthrough, registers) are runs of the top-level
testbench, and the port assertions are active in all of them.

+------+------------------------------------+----------+------------------------------------+----------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by     |
+======+====================================+==========+====================================+================+
| R1   | After a core reset the first       | High     | A decision older than the first    | cleared (first |
|      | window reads decision history that |          | one captured since the last core   | segment after  |
|      | was never written, so all taps of  |          | reset or capture error counts as   | reset, no X in |
|      | the first update are unknown.      |          | level 0. A valid bit travels       | ``est_data``), |
|      |                                    |          | with each decision through both    | pairing        |
|      |                                    |          | chains and the model.              |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R2   | A core reset released between      | High     | Segments are paired by order. A    | pairing        |
|      | ``smp_seg`` and ``dec_seg`` of one |          | ``dec_seg`` is accepted only 0 to  |                |
|      | segment pairs samples and          |          | 48 samples after ``smp_seg``, and  |                |
|      | decisions one segment apart for    |          | any pairing or length error        |                |
|      | good.                              |          | discards the pair and              |                |
|      |                                    |          | resynchronizes both streams.       |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R3   | With ``est_ready`` low for about   | High     | A segment that cannot start within | stall_7k,      |
|      | 7,000 cycles the next segment      |          | 256 cycles of its last decision is | stall_30k      |
|      | starts after capture has begun to  |          | skipped and counted. A running     |                |
|      | overwrite its samples, and about   |          | segment is aborted and counted     |                |
|      | 28,000 cycles overwrite decisions  |          | before its decisions are           |                |
|      | still in use.                      |          | overwritten. A field-sync clear is |                |
|      |                                    |          | held as a request until a started  |                |
|      |                                    |          | segment consumes it.               |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R4   | An AXI reset asserted              | High     | Each reset is asserted and         | resets,        |
|      | asynchronously while the core runs |          | released synchronously to its own  | registers      |
|      | can capture STEP as a mix of old   |          | clock. Commands cross as pulses    |                |
|      | and new bits, and toggled commands |          | one ``aclk`` cycle long that the   |                |
|      | fire a false CLEAR when one end    |          | core acts on at their rising edge. |                |
|      | alone is reset.                    |          | The AXI ready signals stay low     |                |
|      |                                    |          | while either domain is in reset.   |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R5   | A core reset clears the            | Medium   | The pass-through flip-flops have   | passthrough,   |
|      | pass-through words in flight, and  |          | no reset and stay on the scan      | resets         |
|      | a reset inside an estimate packet  |          | chains. The estimate stream has    |                |
|      | leaves the equalizer's beat count  |          | ``est_first``, and a core reset    |                |
|      | wrong.                             |          | ends the packet in progress.       |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R6   | After a lag step from 48 to 0      | Medium   | The occupancy is held to the       | workload (lag  |
|      | symbols a sweep of 850 cycles      |          | latency budget, which allows about | steps from 48  |
|      | gives 8,899 cycles of update       |          | 843 cycles a sweep at LANES = 32.  | to 0, 8,502    |
|      | latency, although it meets the     |          | The sweeps take 832 cycles, and    | cycles)        |
|      | 872-cycle limit.                   |          | 837 with the turnaround.           |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R7   | Sharing one decision stream        | Medium   | Capture feeds the shadow chain     | workload       |
|      | between the main and shadow chains |          | from a prefetch of its own, and    | (SWEEP_MAX     |
|      | lengthens each sweep by about      |          | both streams take part in the      | 837)           |
|      | LANES cycles, to 8,858 cycles of   |          | decision bank arbitration.         |                |
|      | latency at LANES = 40.             |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R8   | With a deeper tree and broadcast,  | Medium   | The boundary before the first      | every          |
|      | the last prediction sweep's read   |          | gradient sweep has a turnaround of | testbench run  |
|      | of P[830] and the first gradient   |          | a + b = 5 cycles, once a segment.  | (port          |
|      | sweep's read of e[0] meet on port  |          |                                    | assertions)    |
|      | A of E0.                           |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R9   | The 5% derate also lengthens the   | Medium   | The stage budget is 7.2 ns, and    | run lanes-32   |
|      | data path, so a stage has about    |          | the lane product uses one adder    | (commit        |
|      | 7.2 ns, and a ripple-carry 7h      |          | and a one's complement sign.       | c0384a8, WNS   |
|      | product of 6.9 ns has no margin.   |          |                                    | +1.128 ns),    |
|      |                                    |          |                                    | run signoff-1  |
|      |                                    |          |                                    | (+1.122 ns).   |
+------+------------------------------------+----------+------------------------------------+----------------+
| R10  | The outside divider puts every     | Medium   | The constraints give ``aclk`` a    | run signoff-1, |
|      | ``aclk`` edge up to 0.39 ns after  |          | source latency of 0.14 ns early    | both modes,    |
|      | its ``clk`` edge, so a crossing    |          | and 0.45 ns late against ``clk``,  | every corner   |
|      | closed with no offset fails hold.  |          | and the crossings are closed       | (hold          |
|      |                                    |          | against it.                        | +0.042 ns)     |
+------+------------------------------------+----------+------------------------------------+----------------+
| R11  | At LANES = 32 the block may reach  | Medium   | The ceiling stays, because         | LANES          |
|      | 31,500 to 35,000 cells as placed,  |          | synthesis settings alone move the  | selection      |
|      | which the 62,000-cell ceiling      |          | count by half. The size report     | record in      |
|      | would not flag.                    |          | compares the placed count with     | runs/          |
|      |                                    |          | 31,000, and LANES is set to the    | (lanes.csv)    |
|      |                                    |          | value that comes nearest.          |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R12  | E0 ends at 1,142.49 um and S0      | Low      | S0 and S1 start at 1,183 um and T  | floorplan      |
|      | started at 1,182 um, a channel of  |          | at 1,640 um.                       | check in CI    |
|      | 39.51 um against the 40 um rule.   |          |                                    | (narrowest     |
|      |                                    |          |                                    | 40.47 um)      |
+------+------------------------------------+----------+------------------------------------+----------------+

One point was noted and not counted as a fault. Port registers behind ungated
clock branches may sit up to about 0.36 ns from a mean clock arrival set mostly
by gated registers. That is within the allowed skew at port registers, so it is
to be watched on each clock tree rather than changed in the plan. In run
signoff-1 the port registers lie within 0.021 ns of the mean.

3 Further cases
===============

Five further cases of capture errors, field syncs and aborts were worked
through the plan and the requirements. All five held for the plan. The
specification had closed two of them already (R16 and R17), and the rules for
the other three were stated or completed then. The findings are listed below.
The review run of the top-level testbench covers all five, and the four-state
run (``make fourstate``) repeats it with every unwritten memory word unknown.

+------+------------------------------------+----------+------------------------------------+----------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by     |
+======+====================================+==========+====================================+================+
| R13  | A field-sync segment runs cleared  | High     | The history rule is applied once   | review (error  |
|      | when the next decision, 11 cycles  |          | for each segment, when it          | 11 cycles      |
|      | after its decision 831, lacks      |          | completes, and holds for all ten   | after a        |
|      | ``dec_seg``. A level-0 rule judged |          | sweeps. A later capture error      | field-sync     |
|      | at read time then zeroes its whole |          | discards only pairs that are not   | segment, and   |
|      | history, or only the later tap     |          | complete.                          | in gradient    |
|      | groups if the error comes in       |          |                                    | sweep 2 of     |
|      | gradient sweep 2, and a wrong      |          |                                    | another)       |
|      | estimate is sent as valid.         |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R14  | A clear request set by             | Medium   | Only a completed field-sync        | review (lag    |
|      | ``smp_field`` is taken by the      |          | segment sets the request. A pair   | 48, a lag step |
|      | segment before, whose last         |          | discarded before it completes sets | to 0 with the  |
|      | decisions come up to 513 cycles    |          | none, because its flags were never | segment before |
|      | later. One set by ``dec_field`` is |          | confirmed and the training symbols | waiting 62     |
|      | taken when that segment waits to   |          | lie in that segment.               | cycles, and a  |
|      | start after a lag step. The        |          |                                    | discarded      |
|      | field-sync segment then runs with  |          |                                    | field-sync     |
|      | old taps.                          |          |                                    | pair)          |
+------+------------------------------------+----------+------------------------------------+----------------+
| R15  | A cleared run that stalls after    | High     | An aborted segment sends and       | review (from   |
|      | power-up is aborted with only a    |          | writes back every tap, the rest    | power-up and   |
|      | few taps written. The next         |          | with the value it read, which is   | after a field  |
|      | segment finds no clear request     |          | zero when cleared. The abort does  | sync), and the |
|      | and loads tap words that were      |          | not set the clear request again.   | four-state     |
|      | never written, or after a field    |          |                                    | run            |
|      | sync taps from before it.          |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R16  | A beat held with ``est_valid``     | Medium   | The pending beat is held until it  | review (ready  |
|      | high until an abort is either      |          | is accepted, and the aborted       | held low from  |
|      | withdrawn, which breaks the        |          | packet is completed with the       | beat 5 until   |
|      | handshake, or left without the     |          | remaining taps, ``est_first`` and  | the abort),    |
|      | later beats and ``est_last``, so   |          | ``est_last``.                      | stall_30k      |
|      | the equalizer joins two packets.   |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R17  | A successor cut short at symbol    | High     | After a discard the next segment   | review         |
|      | 100 is discarded, and banks        |          | armed takes the bank that the last | (replacement   |
|      | chosen by segment parity put its   |          | completed segment does not use.    | 100 symbols    |
|      | replacement into the bank that the |          |                                    | into a short   |
|      | running segment reads in its last  |          |                                    | segment), port |
|      | prediction sweep. About 218        |          |                                    | assertions     |
|      | samples are overwritten and reads  |          |                                    |                |
|      | meet writes on the single port.    |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+

4 Clock gating change
=====================

After RTL freeze each register bank that holds under an enable was put behind a
clock gate, which gives 69 gates in place of 34, and each gate is held open
while the reset of its domain is asserted (*CIR Tracker Specification*, section
6.3). The change was reviewed in the same way as the plan. Each case below was
worked through the changed RTL cycle by cycle. It was then simulated in a
comparison that drives the changed block and the RTL at freeze (commit fd41f92)
with the same random traffic and compares all outputs and the core registers in
each ``clk`` cycle.

The traffic holds segments at the nominal rate and faster or slower, length,
pairing and field-flag errors, decision lags of up to 52 samples, ``est_ready``
low for up to about 12,000 cycles, reads and writes of all registers with
random strobes and handshake delays, and ``rst_n`` and ``aresetn`` asserted
alone or together at any point of the cycle. The changed RTL ran at nine seeds
in the four-state simulator and at five seeds in the two-state simulator of the
sign-off bench from a random start state. The synthesized and the final
netlists ran at four and two seeds in the four-state simulator. Each run lasted
3 million ``clk`` cycles, and no compared signal differed. With the
decision-beat gate given ``dec_valid`` in place of its registered copy, which
opens it one cycle early, the comparison failed within the first segment in
both simulators. The comparison is not kept in the repository.

The one fault found is listed below.

+------+------------------------------------+----------+------------------------------------+----------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by     |
+======+====================================+==========+====================================+================+
| R18  | Section 9 of the specification     | Low      | Both trees are reported again on   | Scan check of  |
|      | says that the clk tree reaches 34  |          | the layout of the changed RTL (run | each layout    |
|      | clock gates, and section 9.1       |          | signoff-3). The depth limit of the | (enable        |
|      | reports the scan enable tree for   |          | scan enable tree stays at 6        | depth).        |
|      | 4,685 enables (run scanen-route).  |          | levels, because ceil(log8(4,720))  | Sections 9 and |
|      | The changed RTL has 67 gates on    |          | is 5, as for 4,685.                | 9.1 give run   |
|      | clk and 4,720 scan enables (4,651  |          |                                    | signoff-3.     |
|      | flip-flops and 69 gates). Both     |          |                                    |                |
|      | sets of figures come from layouts  |          |                                    |                |
|      | of the RTL before the change, so   |          |                                    |                |
|      | the trees of the changed block are |          |                                    |                |
|      | not reported.                      |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+

No fault was found in the function of the changed RTL. The cases worked and
their outcomes are listed below. The names in the last column are runs of the
top-level testbench, as in section 2.

+----------------------------+--------------------------------------------------------+----------------------+
| Case                       | Outcome                                                | Covered by           |
+============================+========================================================+======================+
| Enable and data from one   | Each gate opens on the condition under which its bank  | comparison,          |
| event: the first and last  | loaded before, and its latch holds the enable through  | workload, review     |
| beat of a burst, the 832nd | the rising edge at which the bank takes its data. The  |                      |
| decision, an abort in the  | banks therefore load at the same edges. Only the root  |                      |
| update unit, a field-sync  | sum and the error register, which loaded in each cycle |                      |
| completion                 | before, now hold between loads, and each is read only  |                      |
|                            | in the cycle after its load.                           |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| ``rst_n`` alone and        | The 67 gates on clk take the synchronized core reset   | resets, comparison   |
| ``aresetn`` alone in       | and the 2 on aclk the synchronized AXI reset. A reset  |                      |
| mid-traffic, and the first | ends just after a clock edge, so the latch takes the   |                      |
| cycle after each           | plain enable in the next low phase, and the first edge |                      |
|                            | out of reset loads as an ungated register would. At    |                      |
|                            | the edge at which the reset ends, the banks are still  |                      |
|                            | held by their reset pins.                              |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| An AXI write and a read    | The write gate opens on the handshake, so the address  | registers, resets,   |
| presented in the first     | and data of an access accepted in the first cycle are  | comparison           |
| aclk cycle after an AXI    | taken at its end. The read data register loads at the  |                      |
| reset, and a read accepted | read handshake from the values before the landing edge |                      |
| in the cycle in which a    | (*CIR Tracker Interface*, section 8).                  |                      |
| write lands                |                                                        |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Scan shift and capture     | ``scan_en`` is the test enable of each gate, so all    | scan shift           |
|                            | gated clocks run in shift. In capture each gate        | simulation of the    |
|                            | follows its functional enable. With ``test_mode`` high | final netlist        |
|                            | the reset term reads the reset port, which the tester  |                      |
|                            | holds high, so it changes nothing.                     |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Clock-gating checks of     | Each is a single-cycle path between related clocks, as | sign-off timing      |
| enables from the aclk      | the enable multiplexer was. The reset term adds the    | (clock-gating setup  |
| domain (ENABLE into the    | output of the reset synchronizer, behind the tree to   | and hold at each     |
| waiting-segment and skip   | the reset pins, to the enable path of each gate.       | GATE pin)            |
| gates, the maximum         |                                                        |                      |
| clears), from ports        |                                                        |                      |
| (``est_ready``, the AXI    |                                                        |                      |
| valid signals) and from    |                                                        |                      |
| the reset synchronizer     |                                                        |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Arrays written per element | Each element has one writing block, which the language | comparison           |
| from blocks on different   | allows. The two-state simulator warns of five of them  | (synthesized and     |
| gated clocks               | and simulates them as written, and synthesis makes one | final netlists)      |
| (``fifo_mem``,             | register per element. Equivalence takes its RTL        |                      |
| ``unpack_word``,           | reference from the synthesis front end, so it cannot   |                      |
| ``unpack_stop``,           | show that reading to be right. The comparison of both  |                      |
| ``stream_word``,           | netlists with the RTL at freeze does.                  |                      |
| ``stream_window``, and     |                                                        |                      |
| ``stream_sweep`` likewise) |                                                        |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| A two-state simulation     | The reset term opens the gates, so each gated bank     | bench, comparison in |
| that starts with a         | takes its reset value at a clock edge although its     | the two-state        |
| synchronized reset already | reset pins see no edge. In silicon the reset pins hold | simulator            |
| low                        | the banks, and the term changes nothing.               |                      |
+----------------------------+--------------------------------------------------------+----------------------+

Scan capture was worked through the RTL only, because the project runs no
capture patterns. The power of the gated block and a simulation of the final
netlist with its delays were not run.

5 Release 1.1 change
====================

The latency alarm of release 1.1 (*CIR Tracker Specification*, section 11)
was reviewed twice in the same way as the plan. The change request was
reviewed before it was written down, with findings R19 to R23, which it
carries. The interface change, the RTL plan and the ECO plan were then
reviewed before the RTL was written, with findings R24 to R29. The run names
in the last column are runs of the release 1.1 testbench and checks of the
ECO's sign-off configuration.

+------+------------------------------------+----------+------------------------------------+----------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by     |
+======+====================================+==========+====================================+================+
| R19  | LIMIT is 8,800 and ``est_ready``   | High     | The comparison takes the timer's   | latency_alarm  |
|      | is held low in the last packet     |          | carry, and a latency of 2^16       | (stall of over |
|      | until 65,636 cycles after          |          | cycles or more is late whatever    | 65,536 cycles, |
|      | completion. The 16-bit timer       |          | LIMIT holds. LATENCY keeps showing | LIMIT 0xFFFF)  |
|      | wraps, LATENCY records 100 and     |          | the latency modulo 2^16.           |                |
|      | LATE stays 0.                      |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R20  | The frozen check's kept layers     | High     | The ECO keeps no routing layer,    | frozen, run    |
|      | hold signal wires too, and the     |          | and the run record compares the    | record of the  |
|      | rerouted nets change Metal2 to     |          | supply nets' special wiring with   | ECO            |
|      | TopMetal1, so keeping a supply     |          | 1.0's.                             |                |
|      | layer fails.                       |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R21  | The 1.0 layout holds fill cells,   | High     | Released cells are locked around   | frozen         |
|      | which the new cells displace, and  |          | every legalization, diodes         | (placement),   |
|      | antenna repair legalizes without   |          | included, and the moved-cell goal  | goal           |
|      | locks, so a released neighbour can |          | counts logic cells. The frozen     | cells_moved    |
|      | move.                              |          | check does not judge fill cells,   |                |
|      |                                    |          | so the displaced ones need no      |                |
|      |                                    |          | exception.                         |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R22  | A new flip-flop on a clock leaf    | High     | LIMIT loads behind the write gate  | electrical,    |
|      | that already drives 8 pins makes   |          | of CTRL and STEP, and the ECO adds | clocks, goal   |
|      | 9, and about 27 flip-flops are new |          | the leaf, scan enable, reset and   | cells_added    |
|      | on ``aclk``. A gate for LIMIT      |          | hold buffers that the limit needs. |                |
|      | alone would break the rule that    |          |                                    |                |
|      | banks with one enable share a      |          |                                    |                |
|      | gate.                              |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R23  | From a clean checkout the sign-off | High     | Each layout is extracted with      | rebuilt of     |
|      | parasitics exist only after a      |          | sign-off's rules and RC corners    | both           |
|      | sign-off run, which empties its    |          | into a folder of its own before    | configurations,|
|      | folder first, so views built from  |          | its views are built. LEF and       | view check and |
|      | them cannot be judged in the same  |          | Liberty are committed per layout,  | its planted    |
|      | run.                               |          | the SPEFs are built only.          | fault          |
+------+------------------------------------+----------+------------------------------------+----------------+
| R24  | The carry's set condition read in  | High     | The carry is set when the 16-bit   | latency_alarm  |
|      | three ways. Set at a timer of      |          | timer is 0 outside a start, so it  | (latencies of  |
|      | 0xFFFF, LATE is set at a latency   |          | first reads 1 at a latency of      | 65,535, 65,536 |
|      | of 65,535 with LIMIT 0xFFFF. Set   |          | 65,536.                            | and 65,537     |
|      | at a latency of 0, a latency of    |          |                                    | with LIMIT     |
|      | 65,536 is not late.                |          |                                    | 0xFFFF)        |
+------+------------------------------------+----------+------------------------------------+----------------+
| R25  | If the carry counted only in the   | Medium   | The carry runs in every state, and | latency_alarm  |
|      | sweep states, a stall in the last  |          | a start wins over a wrap in the    | (long stall in |
|      | packet would wrap unseen. If a     |          | same cycle.                        | the last       |
|      | wrap won over a start, an idle     |          |                                    | packet, start  |
|      | gap ending at a wrap would flag    |          |                                    | after a long   |
|      | the next normal segment.           |          |                                    | idle gap)      |
+------+------------------------------------+----------+------------------------------------+----------------+
| R26  | The row for a read in the cycle of | Low      | The row is worded by edge. A read  | latency\_      |
|      | LATE's event did not say which     |          | accepted at the recording edge     | collide,       |
|      | ``clk`` cycle. An event in the     |          | returns the old values, one at a   | latency\_      |
|      | first half of the accepting        |          | later edge the new ones.           | collide\_      |
|      | ``aclk`` cycle is already seen.    |          |                                    | trail          |
+------+------------------------------------+----------+------------------------------------+----------------+
| R27  | A scan flip-flop is 35 sites wide  | Medium   | Each new cell is placed on the     | frozen         |
|      | and the largest fill cell 8. With  |          | nearest free or fill-only run of   | (placement),   |
|      | every released cell locked, a new  |          | sites wide enough for it, only     | goal           |
|      | cell at its centroid has no room   |          | those fill cells are removed.      | cells_moved    |
|      | unless the fill cells under it     |          |                                    |                |
|      | alone are cleared.                 |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R28  | The goals on added cells and       | Medium   | The goals are set from the cone    | goals          |
|      | rerouted nets had no figures, and  |          | patch before the layout runs.      | cells_added,   |
|      | copying whole fan-in cones         |          |                                    | nets_rerouted  |
|      | rebuilds the read multiplexer.     |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+
| R29  | The released documents said that   | Low      | The interface and specification    | this document  |
|      | every register bit lies in byte 0, |          | give byte 1, the aclk registers    | set            |
|      | named only CTRL and STEP as aclk   |          | and the 1.1 counts.                |                |
|      | registers, and gave the 1.0        |          |                                    |                |
|      | flip-flop and chain counts.        |          |                                    |                |
+------+------------------------------------+----------+------------------------------------+----------------+

6 Release 1.2 speed grade
=========================

The plan of the 133 MHz grade (*CIR Tracker Specification*, section 12) was
reviewed in the same way as the plan, before the grade was built, from the
requirements, the plan, the post-route paths of 1.1 and the SRAM timing
models, with its paths worked through at 7.5 ns. The three faults found are
listed below, and the plan carries their fixes. No layout of the grade had
been signed off when the findings were written. The last column names the
report or check that now covers each on the grade's final layout, that of run
g133-2. The path report of the grade is the run record *Post-Route Paths by
Group* on that layout, and the fill measurement is ``make GRADE=133
fill-effect`` on it (run record *133 MHz Speed Grade*, section 6). Run
signoff-7, the clean-checkout sign-off that releases the grade, rebuilt the
same final layout and passed.

+------+----------------------------------+----------+----------------------------------+--------------------+
| ID   | Failing case                     | Severity | Fix, or reason for none          | Covered by         |
+======+==================================+==========+==================================+====================+
| R30  | The plan clocked ``e0_q`` and    | High     | The read-port clocks (A_CLK) of  | Path report of the |
|      | ``e1_q`` 0.15 to 0.25 ns late    |          | E0 and E1 are moved early, and   | grade, groups E0   |
|      | and meant the error stage        |          | the write port keeps its clock.  | and E1 reads,      |
|      | (+1.975 ns in 1.1) to pay for    |          | The read port's address and      | reads to root and  |
|      | it. These registers feed         |          | enable have several ns to spare. | read-port inputs,  |
|      | ``old_sum`` and the five-operand |          | A delay of ``e0_q`` or ``e1_q``  | both corners       |
|      | root adder into ``root_sum``     |          | is limited to its measured slack |                    |
|      | instead, which has +1.419 ns in  |          | into ``root_sum``, and that path |                    |
|      | 1.1 and about +0.22 ns at 7.5    |          | is in the plan's table.          |                    |
|      | ns. Their skew, taken from -0.11 |          |                                  |                    |
|      | ns to +0.25 ns, leaves the root  |          |                                  |                    |
|      | about 0.14 ns short.             |          |                                  |                    |
+------+----------------------------------+----------+----------------------------------+--------------------+
| R31  | The plan put the S0 and S1 reads | Medium   | ``s0_q`` and ``s1_q`` are        | Path report of the |
|      | at +0.16 ns from the macros'     |          | clocked late, because their next | grade, sample read |
|      | access times alone (6.38 against |          | stage is the multiplexer into    | group, setup and   |
|      | 6.56 ns). Run lanes-32 measured  |          | ``smp_word``. S0 and S1 keep     | hold               |
|      | the read of S0 into ``s0_q[19]`` |          | their clocks, which also time    |                    |
|      | at +1.175 ns, beside +1.177 ns   |          | their writes. The path report    |                    |
|      | for E0, which leaves about -0.02 |          | has a sample read group.         |                    |
|      | ns at 7.5 ns on balanced clocks. |          |                                  |                    |
|      | No group of the path report held |          |                                  |                    |
|      | these paths.                     |          |                                  |                    |
+------+----------------------------------+----------+----------------------------------+--------------------+
| R32  | The worst control broadcast path | Medium   | The control broadcast is in the  | Path report of the |
|      | of 1.1, ``ctrl_group[40]`` into  |          | plan's table. It is synthesized  | grade, control     |
|      | ``g_lane[17].chain[25]``, 36     |          | at 7.5 ns with the               | broadcast group,   |
|      | cells and 6.69 ns, has +1.229    |          | ``ctrl_group`` drivers sized for | and the fill       |
|      | ns, so +0.034 ns at 7.5 ns. A    |          | their loads, and held to a       | measurement of the |
|      | fill effect of 1% of its delay   |          | margin above the measured fill   | grade              |
|      | fails it, and the plan did not   |          | effect.                          |                    |
|      | list it.                         |          |                                  |                    |
+------+----------------------------------+----------+----------------------------------+--------------------+

On the layout of run g133-2 the fixes held. The E0 and E1 reads have
+0.141 ns, the reads to the root +1.313 ns, and the read-port inputs +4.732 ns
of setup and +0.162 ns of hold. The sample reads have +0.254 ns of setup and
+2.131 ns of hold. The control broadcast has +0.377 ns, above the fill's
effect of 0.079 ns on that group and of at most 0.196 ns on any group.

The same review noted smaller points that the plan now states. The view
check's bound of 1% of the period falls to 0.075 ns at 7.5 ns, against
differences of up to 0.067 ns in run handoff-1, on the layout of 1.0. The
locked workload runs 16% above the ATSC symbol rate at 7.5 ns, so its power
and latency are upper bounds. The pass-through input keeps little room for its
buffer and wire, and 5% more cell area would bring the utilization near 48%.
On the grade's layout the pass-through input has +2.347 ns, and the cell area
grew by 0.2%, for a utilization of 46.9% (run g133-2).

The plan as fixed was then worked through again at 7.5 ns, case by case,
against the sign-off timing of the 1.1 layout (final DEF of run signoff-6),
the first placement (run lanes-32), the SRAM timing models, the grade's
constraints and its sign-off configuration. An estimate at 7.5 ns is the 1.1
slack less 1.195 ns unless the row says otherwise. Three further faults were
found, listed below.

+------+----------------------------------+----------+----------------------------------+--------------------+
| ID   | Failing case                     | Severity | Fix, or reason for none          | Covered by         |
+======+==================================+==========+==================================+====================+
| R33  | The lane product launched by the | Medium   | The path is in the plan's table  | Sign-off's worst   |
|      | lane's own decision register is  |          | (*CIR Tracker Specification*,    | path to each       |
|      | in neither the plan's table nor  |          | section 12.4), synthesized at    | ``prod`` register, |
|      | any group of the path report. In |          | 7.5 ns and held to a margin      | run record-1.2,    |
|      | the 1.1 layout the decision      |          | above the measured fill effect.  | and the fill       |
|      | register ``dec[0]`` of lane 23   |          | The grade's path report has no   | measurement of the |
|      | into its ``prod[18]`` has +1.263 |          | group of its own for it. Its     | grade              |
|      | ns, so +0.068 ns at 7.5 ns. Its  |          | broadcast groups reach the       |                    |
|      | path is a ripple-carry adder of  |          | ``prod`` registers, and          |                    |
|      | 39 cells that takes nearly the   |          | sign-off's worst path to each of |                    |
|      | whole stage, and a fill effect   |          | them gives the decision path.    |                    |
|      | of 1% of its delay, about 0.07   |          |                                  |                    |
|      | ns, takes all of that.           |          |                                  |                    |
+------+----------------------------------+----------+----------------------------------+--------------------+
| R34  | The plan takes the figures that  | Low      | Sign-off judges the locked       | Bench check of     |
|      | the equalizer sees (about 8,440  |          | workload, whose latency of 8,502 | runs g133-signoff  |
|      | cycles, and the power) from a    |          | cycles and power are upper       | and record-1.2,    |
|      | run at 12.39 cycles a symbol.    |          | bounds and meet the limits. The  | run                |
|      | The grade's bench already has    |          | run at the grade's own rate      | sustained-133-1,   |
|      | twelve runs, the most that       |          | stands in the grade's second     | and the grade's    |
|      | sign-off takes, and the locked   |          | bench, which the coverage and    | second bench       |
|      | cases do not change. As an extra |          | mutants checks run and           |                    |
|      | bench the run counts for         |          | ``--release`` leaves out. Its    |                    |
|      | coverage and mutants only and is |          | figures are named as its own in  |                    |
|      | left out at ``--release``, and   |          | the record, and no release bar   |                    |
|      | sign-off takes its bench figures |          | rests on them.                   |                    |
|      | from the workload run.           |          |                                  |                    |
+------+----------------------------------+----------+----------------------------------+--------------------+
| R35  | The plan derives the view        | Medium   | The bound is fixed before the    | View check of the  |
|      | check's bound again for the      |          | grade's views are built, from    | grade and its      |
|      | grade. A bound derived from the  |          | differences that it does not     | planted faults,    |
|      | grade's own views takes whatever |          | judge. These come from the       | one just beyond    |
|      | they read as the norm. The views |          | extraction, whose capacitance is | each bound, on the |
|      | of release 1.0, from the final   |          | about 3% above sign-off's, and   | views of run       |
|      | stage's SPEF, read up to 0.119   |          | not from the period, so the      | g133-2 against run |
|      | ns high (setup of                |          | bound is set in ns. It is kept   | record-1.2         |
|      | ``smp_valid``). A bound derived  |          | 0.087 ns below, as in 1.0 and    |                    |
|      | from them would have passed      |          | 1.1, and a tighter 0.045 ns      |                    |
|      | them, where the 0.087 ns of run  |          | above. Each is 0.020 ns over the |                    |
|      | handoff-1 rejected them.         |          | largest difference on the final  |                    |
|      |                                  |          | layouts of 1.0 and 1.1 and the   |                    |
|      |                                  |          | grade's first routed layout,     |                    |
|      |                                  |          | rounded up to 5 ps. The chip     |                    |
|      |                                  |          | keeps those margins at the       |                    |
|      |                                  |          | grade's ports.                   |                    |
+------+----------------------------------+----------+----------------------------------+--------------------+

On the same layout the decision path into ``prod`` has +0.509 ns where it is
the worst path into its register, and at least +0.377 ns elsewhere (run
record-1.2). No group holds it, so the fill's effect on this path was not
measured on its own, but its slack is above the largest effect on any group,
0.196 ns. The own-rate run gave 8,440 cycles and 31.22 mW, against 8,502
cycles and 34.16 mW for the locked workload (runs sustained-133-1 and
record-1.2). The views of the grade read port slacks up to 0.042 ns below
and 0.019 ns above sign-off's. ``make check-views-fails-1.2`` rejected a
model reading 0.092 ns low and one reading 0.050 ns high, and passed one
within both bounds (*CIR Tracker Integration Notes*, section 8.4).

The other cases worked held for the plan. They are listed below with their
outcome.

+----------------------------+--------------------------------------------------------+----------------------+
| Case                       | Outcome                                                | Covered by           |
+============================+========================================================+======================+
| Hold at the read-port      | An early capture clock adds its amount to the hold     | Path report of the   |
| inputs of E0 and E1 once   | margin at the address and enables and takes it from    | grade, read-port     |
| A_CLK is early             | their setup. In 1.1 the worst is +0.146 ns of hold at  | input and E read     |
|                            | the fast corner (A_REN) and +5.979 ns of setup at the  | groups, both corners |
|                            | slow corner (A_MEN), which leaves about +4.5 ns of     |                      |
|                            | setup at 7.5 ns with 0.25 ns of skew. The hold margin  |                      |
|                            | at ``e0_q`` and ``e1_q`` loses the amount, against at  |                      |
|                            | least 2.35 ns of macro clock-to-output at the fast     |                      |
|                            | corner. In run g133-2 the read-port inputs have +4.732 |                      |
|                            | ns of setup and +0.162 ns of hold, and the E reads     |                      |
|                            | +2.146 ns of hold.                                     |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| ``s0_q`` and ``s1_q``      | The multiplexer into ``smp_word`` has +6.929 ns in 1.1 | Sign-off hold in     |
| clocked late, against      | and loses 1.195 ns and the skew. Hold at the data      | modes func and       |
| ``smp_word`` and the scan  | inputs of ``s0_q`` and ``s1_q`` loses the skew against | shift, runs          |
| chains                     | at least 2.30 ns of macro clock-to-output at the fast  | g133-signoff and     |
|                            | corner. Hold at their scan inputs is +0.168 ns at the  | record-1.2, and the  |
|                            | fast corner in 1.1 and loses the skew's fast-corner    | scan shift           |
|                            | share in both modes. The skew is applied before hold   | simulation of every  |
|                            | repair, which covers both modes at both corners. The   | chain, run signoff-7 |
|                            | next flip-flop of each chain gains the same amount. In |                      |
|                            | run g133-2 the paths from ``s0_q`` and ``s1_q`` to     |                      |
|                            | their loads keep +5.479 ns, and hold into them is      |                      |
|                            | +0.127 ns after the clock tree stage's repair.         |                      |
|                            | Sign-off's hold is +0.047 ns or more in both modes.    |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| aclk window of 0.14 to     | The window stands for the outside divider and does not | Sign-off slack in    |
| 0.45 ns against a 15 ns    | scale. Paths from aclk to clk are captured one clk     | mode func at both    |
| aclk and the AXI4-Lite     | period later (7.5 - 0.45 ns at worst), and paths from  | corners, runs        |
| budget of 6.73 ns          | clk to aclk are launched at the clk edge before an     | g133-signoff and     |
|                            | aclk edge (7.5 + 0.14 ns), so each loses 1.195 ns. The | record-1.2           |
|                            | worst, LIMIT into LATE, has +3.280 ns in 1.1 and keeps |                      |
|                            | about +2.1 ns. Port paths on aclk lose 2.39 - 1.07 =   |                      |
|                            | 1.32 ns, and the worst, ``axi_araddr`` into the read   |                      |
|                            | data, keeps about +1.0 ns. Hold between the clocks     |                      |
|                            | does not depend on the period. In run record-1.2 the   |                      |
|                            | worst path into LATE starts in the clk domain with     |                      |
|                            | +2.481 ns, so LIMIT into LATE has at least that, and   |                      |
|                            | ``axi_araddr`` into the read data has +3.638 ns (*CIR  |                      |
|                            | Tracker Specification*, section 12.4).                 |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Pass-through pin to its    | After setup, clock derate and the 5% derate of the     | Path report of the   |
| first stage                | data path, the buffer and wire have 2.63 ns, a little  | grade, pass-through  |
|                            | under the plan's 2.8 ns, which left out the data       | group                |
|                            | derate. The path has +2.873 ns in 1.1 and loses 0.555  |                      |
|                            | ns, and ``pt_out`` keeps about +2.36 ns of its +2.910  |                      |
|                            | ns. In run g133-2 the input path has +2.347 ns, 0.526  |                      |
|                            | ns less than in 1.1, with 0.369 ns in its buffer and   |                      |
|                            | wire, and ``pt_out`` keeps +2.372 ns.                  |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Sweep and latency budgets  | The RTL and its cycle counts are unchanged, so the     | Bench check of runs  |
| when only the clock        | locked workload gives 837 cycles a sweep and 8,502     | g133-signoff and     |
| changes                    | cycles of latency at any period. At 12.39 cycles a     | record-1.2, and run  |
|                            | symbol segments complete at least 9,713 cycles apart,  | sustained-133-1      |
|                            | no segment waits, and the latency is 8,440 cycles. W,  |                      |
|                            | the abort point and the sample bank margin are in      |                      |
|                            | cycles and only grow at the slower symbol rate. The    |                      |
|                            | locked workload's latency and power are therefore      |                      |
|                            | upper bounds (R34). Run sustained-133-1 measured 837   |                      |
|                            | cycles a sweep in both runs and a latency of 8,502     |                      |
|                            | cycles in the locked workload and 8,440 cycles at the  |                      |
|                            | own rate, where segments completed at least 9,713      |                      |
|                            | cycles apart.                                          |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Clock gate enables, 1.195  | The worst enable of 1.1, the reset term into a         | Path report of the   |
| ns shorter                 | prefetch entry gate, has +2.192 ns, so about +1.0 ns   | grade on the routed  |
|                            | at 7.5 ns. ``est_ready`` into the estimate beat gate   | layout, clock gate   |
|                            | loses only 0.605 ns, because its budget falls by 0.59  | enable group         |
|                            | ns, and keeps about +1.6 ns. A gate's clock pin lies   |                      |
|                            | ahead of its flip-flops in the tree, which a placed    |                      |
|                            | run with ideal clocks does not see, so these paths are |                      |
|                            | judged on the built tree and not at the first          |                      |
|                            | placement. In run g133-2 the worst enable, from        |                      |
|                            | ``dec_count[1]`` of capture into a reader gate, has    |                      |
|                            | +1.272 ns. The reset term into a lane's coefficient    |                      |
|                            | gate has +1.485 ns and ``est_ready`` into the beat     |                      |
|                            | gate +1.554 ns.                                        |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Reset recovery, 1.195 ns   | The worst recovery path of 1.1, from the core reset    | Recovery and removal |
| shorter                    | synchronizer to the lane registers, has +2.032 ns, so  | in sign-off's slack  |
|                            | about +0.84 ns at 7.5 ns. It is not among the paths    | check, runs          |
|                            | that set the grade. The grade did better. In run       | g133-signoff and     |
|                            | record-1.2 the worst recovery path, from the same      | record-1.2           |
|                            | synchronizer to a capture FIFO register, has +1.586 ns |                      |
|                            | at the slow corner, and the worst into the lane        |                      |
|                            | registers +1.660 ns.                                   |                      |
+----------------------------+--------------------------------------------------------+----------------------+
| Power and IR drop at 34 mW | The locked workload keeps its energy, 20,716 nJ in     | Sign-off power and   |
|                            | 1.1, over a run 13.7% shorter, which gives 34.1 mW.    | IR checks, runs      |
|                            | The drop was expected to grow in proportion from       | g133-signoff and     |
|                            | 0.081% to about 0.09%, against 3% per rail. The        | record-1.2, and the  |
|                            | grade's TopMetal1 straps are built by the same script  | feed point check on  |
|                            | on the same outline, so the feed points of 1.0 lie on  | the final layout,    |
|                            | them. Sign-off measured 34.16 mW and 20,732 nJ in run  | run signoff-7        |
|                            | record-1.2, with a worst static drop of 0.088% on VDD, |                      |
|                            | about in proportion, and 0.058% on VSS, which did not  |                      |
|                            | grow.                                                  |                      |
+----------------------------+--------------------------------------------------------+----------------------+

7 Release 1.3 power recovery
============================

The plan of the low-power revision (*CIR Tracker Specification*, section 13)
was reviewed twice in the same way as the plan. The plan of the work was
reviewed before any step was built, with findings R36 to R40, which it
carries. The description of the RTL change in section 13 was then reviewed
before the RTL was written, with findings R41 to R45. The runs named in the
last column are recorded in the run record *Power Recovery*.

+------+------------------------------------+----------+------------------------------------+--------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by         |
+======+====================================+==========+====================================+====================+
| R36  | The first target of 25.0 mW needed | High     | The target is 26.5 mW, 10% below   | Profile-1.1 and    |
|      | 4.44 mW from measures that give    |          | 1.1, with the tree's work in       | the table of steps |
|      | about 1.3 mW. A flip-flop that     |          | gradient sweeps added, and the     | (sections 2 and    |
|      | stops clocking saves at most about |          | profile of 1.1 sizes each step     | 3), sign-off's     |
|      | 5.3 uW.                            |          | before it is built.                | power check        |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R37  | The lane already selects its       | Medium   | The lane groups hold their         | Tree power 3.30 to |
|      | operand ahead of the multiplier,   |          | products from the tree in          | 2.30 mW (lp-2);    |
|      | so isolating it saves nothing. The |          | gradient sweeps, and the quadrant  | assertion that the |
|      | waste is in the quadrant trees and |          | sums are gated.                    | root sum never     |
|      | ``quad_sum``, whose result the     |          |                                    | loads in a         |
|      | root discards in gradient sweeps.  |          |                                    | gradient sweep     |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R38  | ``ctrl_group`` drives the lane     | Medium   | Only the error bits of the         | Gating report by   |
|      | gates' enables in every sweep, and |          | broadcast and the read data        | unit (section 4);  |
|      | the symbol pipeline idles in at    |          | registers are gated. The control   | enabled shares in  |
|      | most 565 of 8,890 cycles.          |          | broadcast and the pipeline are     | run sustained-lp-1 |
|      |                                    |          | not.                               |                    |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R39  | The only fill measurement was of   | Medium   | The fill's effect is measured on   | Fill effect on     |
|      | 1.2's layout, and downsizing and   |          | 1.3's routed layout by group,      | lp-2 and on the    |
|      | new gate enables could take more   |          | before and after downsizing.       | downsized lp-3     |
|      | than it.                           |          |                                    | (section 5)        |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R40  | A power-only gate held open        | Medium   | Each new enable has an assertion   | Mutants at seeds 1 |
|      | changes no port, and the mutant    |          | that it is low in its unused       | and 2 on the       |
|      | bar is met with no margin.         |          | window, and the mutant check runs  | patched RTL        |
|      |                                    |          | at two seeds before layout.        | (section 6)        |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R41  | The mutant check reads the RTL     | High     | Section 13.4 states it. The        | Mutants at seeds 1 |
|      | without assertions and the bench   |          | assertions act in the bench and    | and 2; 23 faulted  |
|      | may not reach inside, so a gate    |          | coverage runs, each was seen to    | copies of the RTL  |
|      | held open survives unless the      |          | fail on a fault, and survivors are | (section 6)        |
|      | check's own proof replaces it.     |          | listed by place.                   |                    |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R42  | Section 13 left out the target of  | Medium   | Section 13.5 states it, and the    | Fill effect with   |
|      | positive slack with the fill and   |          | new enables and the held products  | the groups new     |
|      | the rule for downsized paths.      |          | are groups of their own.           | gate enables and   |
|      |                                    |          |                                    | held products      |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R43  | Windows given by sweep put correct | Low      | The windows follow the valid and   | Assertion file on  |
|      | enables inside them: stage 7 still |          | kind bits at each bank's stage,    | the workload and   |
|      | carries sweep 4's last symbols in  |          | and a bank is held when it did not | the stall runs     |
|      | sweep 5, and a window swap forms a |          | load at the edge that began the    |                    |
|      | product from the tap.              |          | cycle.                             |                    |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R44  | Sections 6.3 and 9 contradict      | Low      | Section 13 holds for 1.3, breaks   | Gating report;     |
|      | section 13, which breaks the rule  |          | the rule on purpose with its       | scan check on the  |
|      | of one gate per enable and gives   |          | reason, and section 13.6 gives     | final layout       |
|      | no counts for 1.3.                 |          | 1.3's counts.                      |                    |
+------+------------------------------------+----------+------------------------------------+--------------------+
| R45  | The power split came from 1.0's    | Low      | Section 13.2 quotes 1.1's own      | Run profile-1.1    |
|      | record, named no run and added up  |          | profile.                           |                    |
|      | to 29.5 mW.                        |          |                                    |                    |
+------+------------------------------------+----------+------------------------------------+--------------------+

The RTL review also checked, and found no fault in, the counts of the
changed banks, the unchanged sweep and latency figures, the tree-input flag
at every turnaround, stall and abort that it worked through, the error
broadcast's timing, the read data registers of all seven macros, scan and
resets, and the timing of the new enables. The check that tied a lane
group's flag to the root's load could not be attached, because sign-off's
RTL readers keep the units apart (section 13.4 of the specification gives
the two checks that stand in for it).

8 Release 1.4 compact outline
=============================

The plan of the compact outline (*CIR Tracker Specification*, section 14) was
reviewed in the same way as the plan, before the layout was built, from the
requirements, the plan, the released outline, floorplan and grid sections, the
floorplan and grid scripts and the SRAM abstracts. The outline, the rows, the
center band and the north pin gap were recomputed. Four faults were found, R46
to R49, and the plan carries their fixes. No layout of release 1.4 had been
built when the findings were written. The last column names the check that
covers each, on the layouts of release 1.4 that ``make signoff`` builds.

+------+------------------------------------+----------+----------------------------------+----------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none          | Covered by           |
+======+====================================+==========+==================================+======================+
| R46  | Turned, T's Metal4 supply stripes  | High     | Each stripe group of T that no   | Sign-off's macros    |
|      | run east-west. A Metal5 strap that |          | core strap of its net crosses    | and grid checks of   |
|      | crosses them runs parallel to the  |          | gets VDD TopMetal1 straps of its | cir_tracker_compact, |
|      | TopMetal1 straps and meets none.   |          | own in the gaps between the      | and the IR drop per  |
|      | With T at 1,638.8 to 1,757.6 um    |          | core's straps. They run the      | rail with T's straps |
|      | from the west core edge, no core   |          | core's height and are joined to  | fed at the chip grid |
|      | VDD strap crosses the 16 VDD!      |          | the stripes by via stacks from   |                      |
|      | periphery stripes, and VDDARRAY!   |          | Metal4 to TopMetal1. The core's  |                      |
|      | gets only about 1.5 um at the      |          | straps reach VSS!, and the six   |                      |
|      | macro's edge, so the macros and    |          | other macros keep the Metal5     |                      |
|      | grid checks would fail.            |          | grid.                            |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
| R47  | The rule of 60% at 565,000 um2 of  | Medium   | The core is set by the south row | The floorplan check, |
|      | cells, 1.6:1, rounded up, gives    |          | at 1.6:1 and stated as 3,667     | and sign-off's goal  |
|      | 3,653 sites by 290 rows, 1,753.44  |          | sites by 291 rows (1,760.16 x    | on die_area_um2 in   |
|      | um wide, and the turned T ends     |          | 1,099.98 um, die 1,997,616 um2), | cir_tracker_compact  |
|      | 4.11 um past its east edge. The    |          | with the note that one more row  |                      |
|      | first plan's 1,760 x 1,100 um,     |          | breaks the goal.                 |                      |
|      | rounded up by the flow, gives 292  |          |                                  |                      |
|      | rows and a die of 2,004,342 um2,   |          |                                  |                      |
|      | over the goal.                     |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
| R48  | The requirements give 46% starting | Medium   | The outline of release 1.4 is    | The floorplan check  |
|      | utilization for the outline, and   |          | its own target, about 58% placed | at 58% on the        |
|      | the plan said that every target    |          | utilization, stated with its     | compact placement,   |
|      | was kept. At the cell area of the  |          | reason in the specification.     | and the              |
|      | placement at RTL freeze the        |          | Releases 1.0 to 1.3 keep 46%,    | specification's      |
|      | compact core is at (541,366 +      |          | and the compact level's          | outline section of   |
|      | 587,844) / 1,936,141 = 58.3%,      |          | floorplan check uses 58% with    | release 1.4 (section |
|      | which the floorplan check's 42% to |          | its span of 4 points.            | 14.2)                |
|      | 50% rejects.                       |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
| R49  | The halo gives every macro 10 um   | Low      | T keeps 20 um at its west edge   | The floorplan check, |
|      | at its east and west sides and 20  |          | by a hard placement blockage,    | seen to fail once on |
|      | um at north and south. Turned, T   |          | and the floorplan check takes    | a cell placed within |
|      | has its pins on its west edge,     |          | each macro's pin edge from the   | 20 um of T's pin     |
|      | which gets 10 um, and a keep-out   |          | edge that most of its signal     | edge                 |
|      | check with the same two widths     |          | pins touch.                      |                      |
|      | would pass cells there. Repair     |          |                                  |                      |
|      | buffers could then land next to    |          |                                  |                      |
|      | T's pin escapes.                   |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+

The outline at 1.600:1, the row lengths, the center band, the pass-through
stage regions and the cell density held for the plan. The north pin budget was
tighter than the first plan said. The 126 north pins need 120 um at two Metal2
tracks a pin, and the released setbacks of 20 um from S0 and from the east
core edge leave 121.4 um. Section 14.4 of the specification gives both
figures. The first plan allowed Metal4 for north pins where that spare was not
enough, and all of them fit on Metal2.

The plan as fixed was then worked through again against the compact level's
macro plan and its floorplan and grid scripts (commit f8de69a), and against
its sign-off configuration. The outline, rows, band, pin gap and strap
positions were recomputed from the kit's abstracts, and the floorplan check
was run on the first placement built from that commit. Two further faults were
found, listed below, and section 14 of the specification carries their fixes.

+------+------------------------------------+----------+----------------------------------+----------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none          | Covered by           |
+======+====================================+==========+==================================+======================+
| R50  | The macro plan puts E0 and E1 at   | Low      | E0 and E1 start at 456.64 um and | Floorplan check in   |
|      | 456.6 um from the west core edge,  |          | S0 and S1 at 1,182.13 um from    | CI on the compact    |
|      | 40 um past D0's width rounded to   |          | the west core edge (466.24 and   | placement (narrowest |
|      | 416.6 um. D0 and D1 are 416.64 um  |          | 1,191.73 um in the die). The     | channel)             |
|      | wide, so their channels to E0 and  |          | channels are then 40.00, 40.00   |                      |
|      | E1 are 39.96 um, and the floorplan |          | and 40.03 um, T stays at         |                      |
|      | check of the first compact         |          | 1,638.80 um, and the north pins  |                      |
|      | placement fails with 'narrowest    |          | keep their positions.            |                      |
|      | 39.96 um, at least 40'. Moving E   |          |                                  |                      |
|      | alone to 456.64 um would leave     |          |                                  |                      |
|      | 39.97 um to S at 1,182.1 um.       |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
| R51  | T's pin-edge blockage spans only   | Low      | The blockage along a pin edge    | Floorplan check in   |
|      | T's own height (y = 11.34 to       |          | that faces east or west reaches  | CI on the compact    |
|      | 248.14 um), and the rows are cut   |          | the side keep-out's 10 um beyond | placement (keep-out) |
|      | from 10 um west of T. The keep-out |          | both ends of the edge, clipped   |                      |
|      | corner at x = 1,628.40 to 1,638.40 |          | to the core, so that it meets    |                      |
|      | um and y = 248.14 to 258.14 um is  |          | the cut rows.                    |                      |
|      | neither blocked nor cut. On the    |          |                                  |                      |
|      | first compact placement a repair   |          |                                  |                      |
|      | inverter (``rebuffer1144``) and a  |          |                                  |                      |
|      | tie cell of T                      |          |                                  |                      |
|      | (``u_tap.u_macro_5676``) stand     |          |                                  |                      |
|      | there at y = 257.04 um, and the    |          |                                  |                      |
|      | floorplan check fails with '2      |          |                                  |                      |
|      | cells within 10 um (sides) and 20  |          |                                  |                      |
|      | um (pin edge) of a macro'.         |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+

The rest held on that placement. The core is 3,667 sites by 291 rows at
1.600:1, and the center band is 620.44 um at E0 and E1. The corridor lies
between 546.21 and 576.45 um, and the west and east pins stand 69.72 um south
of their places in release 1.3, in 1.3's order and at 1.3's offsets from the
corridor. The north pins run from 1,629.12 to 1,749.12 um on Metal2, inside
the 121.42 um left between the setbacks (121.39 um once S0 moves for R50). The
grid has the three added VDD straps at 1,673.86, 1,708.38 and 1,748.40 um,
each with 20 via stacks to T's stripes, and the core's VSS straps at 1,653.90
and 1,729.50 um have 20 each. The sign-off configuration holds the goals of
section 14.1 of the specification, and the floorplan check passed on
everything but the two faults above. Timing, congestion, the IR drop and the
sign-off checks of release 1.4 were not run for this review.

Run record-1.4's density configuration then found a fault that neither review
of the plan had found, and section 14.8 of the specification carries its fix.

+------+------------------------------------+----------+----------------------------------+----------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none          | Covered by           |
+======+====================================+==========+==================================+======================+
| R52  | The fill keeps 0.6 um to other     | Medium   | Release 1.4 alone fills Metal2   | The density          |
|      | shapes and between fill shapes.    |          | and Metal3 at the kit's least    | configuration of     |
|      | The compact die holds about the    |          | fill spacings, 0.42 um to other  | cir_tracker_compact  |
|      | same wire in 21% less area, so the |          | shapes and to other fill         | in ``make signoff``, |
|      | fill covers only 18.58% of the die |          | (``FILL_ARGS = --dense Metal2    | release 1.4          |
|      | on Metal2 and 15.58% on Metal3     |          | Metal3``, commit 2cee542). The   |                      |
|      | (28.29% and 26.08% in release      |          | GDS then has 38.39% and 38.57%.  |                      |
|      | 1.3). The GDS of compact-2 then    |          | Releases 1.0 to 1.3 keep their   |                      |
|      | has 34.70% on Metal2 and 34.66% on |          | fill.                            |                      |
|      | Metal3 against the kit's 35%, and  |          |                                  |                      |
|      | the density configuration fails    |          |                                  |                      |
|      | M2.j and M3.j.                     |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+

The denser fill raises the fill's effect on the capacitance from 12.55% to
13.85%, and with it counted as grounded metal the layout keeps +1.222 ns of
setup and +0.059 ns of hold (run fill-1.4).

9 Releases 1.2.1 and 1.4.1
==========================

The saturating sweep timer of releases 1.2.1 and 1.4.1 (*CIR Tracker
Specification*, section 15) adds no unit, memory, clock, port or register, so
the plan was not reviewed again. The fault that the releases mend, and two
faults that their ECOs met, are listed below.

+------+------------------------------------+----------+----------------------------------+----------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none          | Covered by           |
+======+====================================+==========+==================================+======================+
| R53  | Run ``sweep_hold`` holds gradient  | Medium   | The timer holds at 0xFFFF in     | Runs ``sweep_hold``  |
|      | sweep 1 for 67,565 cycles. The     |          | releases 1.2.1 and 1.4.1, and    | and                  |
|      | 16-bit sweep timer wraps at        |          | the interface gives the rule.    | ``sweep_hold_last``, |
|      | 65,536, and SWEEP_MAX, cleared     |          | Releases 1.0 to 1.4 keep the     | which fail on the    |
|      | during the stall, reads 2,029 on   |          | wrapping timer.                  | 1.1 and 1.3 RTL      |
|      | the 1.1 RTL instead of the longest |          |                                  |                      |
|      | sweep.                             |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
| R54  | In the 133 MHz grade the ECO's     | Medium   | A stage after routing sizes and  | Sign-off of          |
|      | gates of drive 1 drive long wires, |          | buffers the ECO's own gates,     | cir_tracker_133_mend |
|      | and the new timer path reads       |          | every other cell fixed, against  | (slack), run         |
|      | -0.068 ns after routing (run       |          | the hand-off extraction, which   | signoff-10           |
|      | mend-1.2.1). Repaired against the  |          | reads that path about 0.3 ns     |                      |
|      | router's own extraction, it reads  |          | worse than sign-off, to a margin |                      |
|      | +0.025 ns at sign-off (run         |          | above the base's fill effect     |                      |
|      | mend-trial-1), inside the          |          | (0.2 ns, 0.5 ns for 1.4.1).      |                      |
|      | grade's fill effect of 0.196 ns.   |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
| R55  | The design's bench already holds   | Low      | The two runs take the places of  | Sign-off's design    |
|      | twelve runs, the most that         |          | the two LATENCY_LIMIT collision  | and bench checks of  |
|      | sign-off allows. As a second bench |          | runs, which move to the second   | both ECO             |
|      | the two sweep hold runs would not  |          | bench and still count for        | configurations       |
|      | run on the netlists or at a        |          | coverage and mutants.            |                      |
|      | release.                           |          |                                  |                      |
+------+------------------------------------+----------+----------------------------------+----------------------+
