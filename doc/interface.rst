.. ----------------------------------------------------------------------------
.. interface.rst   Ports, registers and collision outcomes of cir_tracker
.. ----------------------------------------------------------------------------

=====================
CIR Tracker Interface
=====================

1 Ports
=======

The CIR tracker connects to the demodulator through two valid-only input
streams of samples and decisions, a valid/ready stream of estimate beats and
an AXI4-Lite register port. A 72-bit pass-through bus crosses the block
without touching the tracker. All ports except the AXI4-Lite port are
synchronous to ``clk``. The ports are listed below in the order of the module
header.

===============  ====  =====  =====  ===========
Port             Dir   Width  Clock  Description
===============  ====  =====  =====  ===========
``clk``          in    1             Core clock, 115 MHz, or 133 MHz in the grade of release 1.2 (section 2)
``rst_n``        in    1      clk    Core reset, active low, synchronized inside
``aclk``         in    1             AXI4-Lite clock, ``clk`` divided by two
``aresetn``      in    1      aclk   AXI4-Lite reset, active low, synchronized inside
``smp_valid``    in    1      clk    Sample beat
``smp_data``     in    10     clk    Sample, two's complement
``smp_seg``      in    1      clk    Beat is symbol 0 of a segment
``smp_field``    in    1      clk    Beat is symbol 0 of a field-sync segment. Ignored without ``smp_seg``.
``dec_valid``    in    1      clk    Decision beat
``dec_data``     in    3      clk    Decision code c, level L = 2c - 7
``dec_seg``      in    1      clk    Beat is decision 0 of a segment
``dec_field``    in    1      clk    Beat is decision 0 of a field-sync segment. Ignored without ``dec_seg``.
``est_valid``    out   1      clk    Estimate beat valid
``est_ready``    in    1      clk    Equalizer accepts the beat
``est_first``    out   1      clk    First beat of a packet (taps 0 to 3)
``est_last``     out   1      clk    Last beat of a packet (taps TAPS - 4 to TAPS - 1)
``est_data``     out   64     clk    Taps 4b to 4b + 3 of beat b (section 4)
``pt_in``        in    72     clk    Pass-through input, west edge
``pt_out``       out   72     clk    ``pt_in`` two ``clk`` cycles later, east edge
``axi_awvalid``  in    1      aclk   Write address valid
``axi_awready``  out   1      aclk   Write address ready
``axi_awaddr``   in    8      aclk   Write byte address. Bits 1:0 are ignored.
``axi_awprot``   in    3      aclk   Ignored
``axi_wvalid``   in    1      aclk   Write data valid
``axi_wready``   out   1      aclk   Write data ready
``axi_wdata``    in    32     aclk   Write data
``axi_wstrb``    in    4      aclk   Write byte strobes
``axi_bvalid``   out   1      aclk   Write response valid
``axi_bready``   in    1      aclk   Write response ready
``axi_bresp``    out   2      aclk   Write response, OKAY (00) or SLVERR (10)
``axi_arvalid``  in    1      aclk   Read address valid
``axi_arready``  out   1      aclk   Read address ready
``axi_araddr``   in    8      aclk   Read byte address. Bits 1:0 are ignored.
``axi_arprot``   in    3      aclk   Ignored
``axi_rvalid``   out   1      aclk   Read data valid
``axi_rready``   in    1      aclk   Read data ready
``axi_rdata``    out   32     aclk   Read data
``axi_rresp``    out   2      aclk   Read response, OKAY (00) or SLVERR (10)
``scan_en``      in    1             Scan shift enable, also the test enable of every clock gate
``test_mode``    in    1             Bypasses the reset synchronizers and forces the SRAM enables off (section 11)
``scan_in``      in    8             Scan chain inputs
``scan_out``     out   8             Scan chain outputs. Tied low in the RTL until the chains are stitched.
===============  ====  =====  =====  ===========

TAPS is 5 x LANES, which is 160 at the planned LANES = 32.

2 Port timing
=============

The budgets below are the external delays at the ports in mode func, and in
mode shift for all ports, for the 115 MHz grade. They count from the mean
clock arrival at the port registers. The last column is what remains inside
the block for the path between the pin and its register, after the 0.26 ns
setup uncertainty.

+----------------------+----------------+---------+-----------+-----------+------------+
| Interface            | Ports          | Clock   | Input     | Output    | Inside     |
|                      |                |         | (ns)      | (ns)      | (ns)       |
+======================+================+=========+===========+===========+============+
| Samples, decisions   | ``smp_*``,     | clk     | 3.5       |           | 4.94       |
|                      | ``dec_*``      |         |           |           |            |
+----------------------+----------------+---------+-----------+-----------+------------+
| Estimate             | ``est_*``      | clk     | 4.35      | 4.35      | 4.09       |
+----------------------+----------------+---------+-----------+-----------+------------+
| Pass-through         | ``pt_*``       | clk     | 4.7       | 4.7       | 3.74       |
+----------------------+----------------+---------+-----------+-----------+------------+
| AXI4-Lite            | ``axi_*``      | aclk    | 7.8       | 7.8       | 9.33       |
+----------------------+----------------+---------+-----------+-----------+------------+
| All ports, mode      | all            | 40 ns   | 16.0      | 16.0      | 23.74      |
| shift                |                |         |           |           |            |
+----------------------+----------------+---------+-----------+-----------+------------+

The 133 MHz grade of release 1.2 runs ``clk`` at 7.5 ns and ``aclk`` at
15 ns. Its budgets keep the share of the period that each has at 115 MHz,
rounded up to 10 ps (*CIR Tracker Specification*, section 12.3), and are
listed below.

+----------------------+----------------+---------+-----------+-----------+------------+
| Interface            | Ports          | Clock   | Input     | Output    | Inside     |
|                      |                |         | (ns)      | (ns)      | (ns)       |
+======================+================+=========+===========+===========+============+
| Samples, decisions   | ``smp_*``,     | clk     | 3.02      |           | 4.22       |
|                      | ``dec_*``      |         |           |           |            |
+----------------------+----------------+---------+-----------+-----------+------------+
| Estimate             | ``est_*``      | clk     | 3.76      | 3.76      | 3.48       |
+----------------------+----------------+---------+-----------+-----------+------------+
| Pass-through         | ``pt_*``       | clk     | 4.06      | 4.06      | 3.18       |
+----------------------+----------------+---------+-----------+-----------+------------+
| AXI4-Lite            | ``axi_*``      | aclk    | 6.73      | 6.73      | 8.01       |
+----------------------+----------------+---------+-----------+-----------+------------+
| All ports, mode      | all            | 40 ns   | 16.0      | 16.0      | 23.74      |
| shift                |                |         |           |           |            |
+----------------------+----------------+---------+-----------+-----------+------------+

In both grades the minimum delay is 0 ns on all budgeted ports, with a hold
uncertainty of 0.05 ns. Every input is driven by ``sg13g2_buf_4`` and every
port, clocks included, carries a load of 20 fF. The sample, decision, estimate
and pass-through ports go straight into or come straight out of registers,
except ``est_ready``, which reaches the estimate beat's clock gate and valid
logic through a few gates. The AXI4-Lite budgets are against ``aclk``, whose
relation to ``clk`` is given in the *CIR Tracker Specification*, section 6.1.

The ports without a budget in a mode are constrained as listed below.
``test_mode`` and ``scan_en`` are held by case analysis, at 0 in mode func and
at 1 in mode shift. Each maximum delay is counted without clock latency, and
none of these ports has a hold check.

+-------------+--------+-------------+--------------------------------------------+
| Port        | Mode   | Maximum     | Reason                                     |
|             |        | delay (ns)  |                                            |
+=============+========+=============+============================================+
| ``rst_n``   | func   | 8.695       | Asynchronous. It reaches only the first    |
|             |        |             | stage of the core reset synchronizer,      |
|             |        |             | which may sample it in any cycle.          |
+-------------+--------+-------------+--------------------------------------------+
| ``aresetn`` | func   | 17.39       | The same for the AXI reset synchronizer.   |
+-------------+--------+-------------+--------------------------------------------+
| ``scan_in`` | func   | 8.695       | Carries no data with ``scan_en`` low, so   |
|             |        |             | no flip-flop loads it.                     |
+-------------+--------+-------------+--------------------------------------------+
| ``scan_out``| func   | 8.695       | Carries no data, and nothing outside       |
|             |        |             | samples it in this mode.                   |
+-------------+--------+-------------+--------------------------------------------+
| ``rst_n``,  | shift  | 40.0        | In test mode each drives its domain's      |
| ``aresetn`` |        |             | reset pins straight from the port, and the |
|             |        |             | tester holds it still while it shifts.     |
+-------------+--------+-------------+--------------------------------------------+

These maximum delays are one period of the port's clock. In the 133 MHz grade
they are 7.5 ns for ``rst_n``, ``scan_in`` and ``scan_out`` and 15 ns for
``aresetn`` in mode func, and 40 ns in mode shift.

3 Sample and decision streams
=============================

Samples and decisions are valid-only streams with no back-pressure. A beat can
come in any cycle, back to back, and each beat is taken unless a rule below
drops it. ``smp_seg`` and ``dec_seg`` mark symbol 0 of a segment, and
``smp_field`` and ``dec_field`` mark symbol 0 of a field-sync segment.

3.1 Pairing
-----------

Segments are paired by order. An ``smp_seg`` arms a segment, which then waits
for its ``dec_seg``. The decision lag is the number of sample beats of the
armed segment received in cycles before the ``dec_seg`` beat, so a ``dec_seg``
in the same cycle as ``smp_seg`` has lag 0. The pair is accepted if the lag is
0 to 48. Because of the lag, the next segment is normally armed while the last
decisions of the previous one still arrive.

A segment is complete when its 832nd sample and its 832nd decision have been
captured. The core sees the completion two cycles after the cycle in which its
decision 831 is on the ports, or its sample 831 if that comes later. A
field-sync segment (``smp_field`` and ``dec_field`` both set) sets a clear
request when it completes, whatever the value of ENABLE.

The timing guarantees of the *CIR Tracker Specification*, section 7, assume
the nominal symbol rate. A burst of beats within a segment is accepted, but
segments that arrive faster on average are outside those guarantees.

3.2 Errors
----------

Capture reports errors in three sticky flags of STATUS (PAIR_ERR, LENGTH_ERR
and FIELD_ERR). All beats of one cycle are judged against the capture state
before that cycle. In the rules below, the sample segment is the last segment
armed and the decision segment is the last segment paired, each until an error
discards it. A segment waits from its ``smp_seg`` until its ``dec_seg``.

Each beat that rule 4 below does not drop is judged as listed below, and the
first condition that holds for it applies. A ``dec_seg`` finds a segment
armed when an ``smp_seg`` comes in the same cycle or the sample segment waits.

+------------------------+------------------------------------------+-------------------------+
| Beat                   | Condition before the cycle               | Outcome                 |
+========================+==========================================+=========================+
| ``smp_seg``            | The sample segment waits                 | PAIR_ERR and LENGTH_ERR |
+                        +------------------------------------------+-------------------------+
|                        | The sample segment has fewer than 832    | LENGTH_ERR              |
|                        | samples                                  |                         |
+                        +------------------------------------------+-------------------------+
|                        | Otherwise                                | Arms a new segment      |
|                        |                                          | (rule 4)                |
+------------------------+------------------------------------------+-------------------------+
| Sample without         | The sample segment has 832 samples       | LENGTH_ERR              |
| ``smp_seg``            |                                          |                         |
+                        +------------------------------------------+-------------------------+
|                        | There is a sample segment                | Stored                  |
+                        +------------------------------------------+-------------------------+
|                        | There is no sample segment               | Dropped                 |
+------------------------+------------------------------------------+-------------------------+
| ``dec_seg`` with a     | The decision segment has fewer than 832  | LENGTH_ERR              |
| segment armed          | decisions                                |                         |
+                        +------------------------------------------+-------------------------+
|                        | ``dec_field`` differs from the           | FIELD_ERR               |
|                        | ``smp_field`` of the armed segment       |                         |
+                        +------------------------------------------+-------------------------+
|                        | Otherwise                                | Pairs with the armed    |
|                        |                                          | segment                 |
+------------------------+------------------------------------------+-------------------------+
| ``dec_seg`` with no    | There is a sample segment                | PAIR_ERR                |
| segment armed          |                                          |                         |
+                        +------------------------------------------+-------------------------+
|                        | There is no sample segment               | Dropped without a flag  |
+------------------------+------------------------------------------+-------------------------+
| Decision without       | The decision segment has 832 decisions   | LENGTH_ERR              |
| ``dec_seg``            |                                          |                         |
+                        +------------------------------------------+-------------------------+
|                        | There is a decision segment              | Stored                  |
+                        +------------------------------------------+-------------------------+
|                        | There is no decision segment             | Dropped                 |
+------------------------+------------------------------------------+-------------------------+

The cycle as a whole then follows the rules below, in this order.

1. Lag. The 49th sample of a waiting segment, counting the one that carries
   ``smp_seg`` as the first, sets PAIR_ERR unless a ``dec_seg`` pairs with
   that segment in the same cycle.
2. Completion. The stores of the cycle count. A segment whose 832nd sample or
   832nd decision is stored in the cycle completes, and its last word is
   written, even if the same cycle discards the pair after it. No other beat
   of a pair that the cycle discards is stored, so no word of that pair is
   written in that cycle.
3. Errors. Any error discards every pair that is not complete and invalidates
   the decision history. Each condition sets its own flag, and one cycle can
   set more than one. A completed segment is never discarded, so an 833rd
   decision sets LENGTH_ERR while its segment stands.
4. Arming. The ``smp_seg`` of the cycle arms a new segment only if the cycle
   has no error besides the one that this ``smp_seg`` causes itself (a short
   segment or a second ``smp_seg``). Otherwise nothing is armed, and the
   beats of both streams are dropped without a flag until the next
   ``smp_seg``, also while a completed segment stands.
5. History. When an ``smp_seg`` arms a segment in the cycle of its own
   error, a ``dec_seg`` in that cycle pairs with the new segment at lag 0.
   That segment keeps the decision history as it stood before the
   cycle, because the decision stream itself has no error. After any other
   error the history restarts with decision 0 of the next accepted segment,
   which counts every decision before it as level 0.

4 Estimate stream
=================

Each started segment sends one packet of TAPS / 4 beats in tap order. Beat b
carries taps 4b to 4b + 3, with tap 4b in ``est_data[15:0]``, 4b + 1 in bits
31:16, 4b + 2 in bits 47:32 and 4b + 3 in bits 63:48. The framing is as
follows.

+----------------+----------------------------+-------------+------------+
| Beat           | Taps                       | est_first   | est_last   |
+================+============================+=============+============+
| 0              | 0 to 3                     | 1           | 0          |
+----------------+----------------------------+-------------+------------+
| b              | 4b to 4b + 3               | 0           | 0          |
+----------------+----------------------------+-------------+------------+
| TAPS / 4 - 1   | TAPS - 4 to TAPS - 1       | 0           | 1          |
+----------------+----------------------------+-------------+------------+

A beat is transferred in a cycle in which ``est_valid`` and ``est_ready`` are
both high. Once ``est_valid`` is high, it stays high and ``est_data``,
``est_first`` and ``est_last`` stay stable until the beat is accepted. A core
reset is the one exception (section 10). ``est_valid`` can be low between the
beats of a packet, because the beats of the first four tap groups leave during
the gradient sweeps. Skipped and ignored segments send nothing.

While ``est_ready`` is low, the update unit stalls, then the drain chain, and
the sequencer holds the next sweep boundary. A long stall makes a waiting
segment skip, and a stall that holds the running segment until capture nears
its oldest decisions aborts it. At the nominal rate that takes about 28,000
cycles of ``est_ready`` low from the segment's first beat, and about 33,400
cycles in the 133 MHz grade, whose nominal rate is 12.39 cycles a symbol
(*CIR Tracker Specification*, section 12.6). The abort rules are
given in the *CIR Tracker Specification*, section 10.3. An aborted segment
still completes its packet, with ``est_first`` and ``est_last``. Taps whose
update began before the abort are updated, and the others are sent with the
values that the segment read. The beats can therefore switch once from
updated taps to old ones, at any tap. Nothing at the port marks the packet as
aborted.

A core reset inside a packet drops ``est_valid`` at once, so that packet ends
without ``est_last``. The next packet starts with ``est_first``, and the
receiver is expected to discard a packet that it has not seen end.

5 Pass-through
==============

``pt_out`` equals ``pt_in`` two ``clk`` cycles later, in every cycle. The two
register stages have no reset, are not gated and ignore ``rst_n``,
``aresetn`` and all registers. After power-up ``pt_out`` is unknown until two
cycles of ``clk`` have passed. In mode shift both stages are part of the scan
chains.

6 AXI4-Lite port
================

The register port is an AXI4-Lite slave with 8-bit byte addresses and 32-bit
data on ``aclk``. Address bits 1:0 and the prot signals are ignored.

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high only while
  the AXI domain is out of reset, the core is out of reset as sampled by one
  ``aclk`` flip-flop and the handshake state allows, and they are high
  whenever these conditions hold. ``axi_awready`` is low while an accepted
  address waits for its data or a write response is pending, ``axi_wready``
  likewise for data, and ``axi_arready`` while a read response is pending.
* AW and W are accepted independently, in either order or together, and the
  slave holds whichever came first until it has the other. The write lands at
  the ``aclk`` edge after the later of the two handshakes. The register update,
  ``axi_bvalid`` and any command pulse appear at that edge.
* At most one write is outstanding, and successive writes land at least three
  ``aclk`` cycles apart.
* ``axi_rvalid`` rises at the edge that accepts AR, so R follows AR by one
  cycle, and at most one read is outstanding. Reads and writes are independent
  and can be accepted in the same cycle.
* A read returns the register as it stands at the edge that accepts its
  address. A read accepted at or before the edge at which a write lands
  therefore returns the old value.
* Every register bit lies in byte 0, except the upper byte of LIMIT in
  LATENCY_LIMIT, which lies in byte 1. ENABLE, CLEAR, STEP, the
  write-one-to-clear bits and the lower byte of LIMIT act only when
  ``wstrb[0]`` is set, and the upper byte of LIMIT only when ``wstrb[1]`` is
  set. Strobes 3:2 are ignored. SWEEP_MAX and LATENCY_MAX are cleared by any
  write, whatever its data and strobes.
* A read of an unmapped offset (0x2C to 0xFC) returns 0 with SLVERR, and a
  write to one is ignored with SLVERR. A write to a read-only register is
  ignored with OKAY.

7 Registers
===========

The register map is listed below. CTRL, STEP and LATENCY_LIMIT live in the
``aclk`` domain and are reset by ``aresetn`` alone. The other registers live in the ``clk``
domain and are reset by ``rst_n`` alone. CONFIG is constant.

+---------+---------------+---------+----------+--------------+----------------------------------+
| Offset  | Register      | Access  | Domain   | Reset        | Content                          |
+=========+===============+=========+==========+==============+==================================+
| 0x00    | CTRL          | RW, W1S | aclk     | 0x00000000   | ENABLE and CLEAR                 |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x04    | STEP          | RW      | aclk     | 0x0000000A   | Step exponent m                  |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x08    | STATUS        | RO, W1C | clk      | 0x00000002   | BUSY, CLEAR_PENDING, sticky      |
|         |               |         |          |              | flags                            |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x0C    | SEGMENTS      | RO      | clk      | 0x00000000   | Segments updated                 |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x10    | SKIPPED       | RO      | clk      | 0x00000000   | Segments skipped                 |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x14    | ABORTED       | RO      | clk      | 0x00000000   | Segments aborted                 |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x18    | SWEEP_MAX     | WC      | clk      | 0x00000000   | Longest sweep                    |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x1C    | LATENCY       | RO      | clk      | 0x00000000   | Last update latency              |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x20    | LATENCY_MAX   | WC      | clk      | 0x00000000   | Longest update latency           |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x24    | CONFIG        | RO      |          | 0x00A00020   | LANES and TAPS (value at LANES = |
|         |               |         |          |              | 32)                              |
+---------+---------------+---------+----------+--------------+----------------------------------+
| 0x28    | LATENCY_LIMIT | RW      | aclk     | 0x00002260   | Bound of the update latency      |
+---------+---------------+---------+----------+--------------+----------------------------------+

LATENCY_LIMIT and STATUS bit 7 (LATE) were added in release 1.1. In release
1.0 offset 0x28 is unmapped and STATUS bit 7 reads 0.

The access codes in the tables have the following meanings.

+----------+----------------------------------------------------------------+
| Code     | Meaning                                                        |
+==========+================================================================+
| RW       | Read and write.                                                |
+----------+----------------------------------------------------------------+
| RO       | Read only. Writes are ignored and answered OKAY.               |
+----------+----------------------------------------------------------------+
| W1S      | Writing 1 starts an action. Reads 0.                           |
+----------+----------------------------------------------------------------+
| W1C      | Sticky. Set by its event, cleared by writing 1.                |
+----------+----------------------------------------------------------------+
| WC       | Read only. Any write clears it, whatever its data and strobes. |
+----------+----------------------------------------------------------------+

7.1 CTRL (0x00)
---------------

CTRL holds the enable and the clear command.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:2   | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 1      | CLEAR          | W1S     | 0      | Writing 1 sets the clear request (section 8). |
+--------+----------------+---------+--------+-----------------------------------------------+
| 0      | ENABLE         | RW      | 0      | A segment that completes while ENABLE is 1 is |
|        |                |         |        | processed (section 8).                        |
+--------+----------------+---------+--------+-----------------------------------------------+

7.2 STEP (0x04)
---------------

STEP holds the step exponent m of the tap update.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:4   | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 3:0    | M              | RW      | 10     | Step exponent m, 6 to 14, sampled at each     |
|        |                |         |        | segment start. A write with ``wstrb[0]`` set  |
|        |                |         |        | and ``wdata[3:0]`` outside 6 to 14 is         |
|        |                |         |        | answered SLVERR and changes nothing. The      |
|        |                |         |        | range check reads ``wdata[3:0]`` only.        |
+--------+----------------+---------+--------+-----------------------------------------------+

7.3 STATUS (0x08)
-----------------

STATUS shows the state of the tracker and holds the sticky error flags.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:8   | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 7      | LATE           | W1C     | 0      | An update latency greater than LIMIT was      |
|        |                |         |        | recorded (section 7.11).                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 6      | FIELD_ERR      | W1C     | 0      | Field flags of a pair disagreed.              |
+--------+----------------+---------+--------+-----------------------------------------------+
| 5      | PAIR_ERR       | W1C     | 0      | A pairing error was seen.                     |
+--------+----------------+---------+--------+-----------------------------------------------+
| 4      | LENGTH_ERR     | W1C     | 0      | A segment length error was seen.              |
+--------+----------------+---------+--------+-----------------------------------------------+
| 3      | ABORT          | W1C     | 0      | A running segment was aborted.                |
+--------+----------------+---------+--------+-----------------------------------------------+
| 2      | SKIP           | W1C     | 0      | A waiting segment was skipped.                |
+--------+----------------+---------+--------+-----------------------------------------------+
| 1      | CLEAR_PENDING  | RO      | 1      | A clear request waits for the next segment to |
|        |                |         |        | start. A core reset sets it.                  |
+--------+----------------+---------+--------+-----------------------------------------------+
| 0      | BUSY           | RO      | 0      | A segment is running, from its start to the   |
|        |                |         |        | cycle after its last estimate beat is         |
|        |                |         |        | accepted.                                     |
+--------+----------------+---------+--------+-----------------------------------------------+

7.4 SEGMENTS (0x0C)
-------------------

SEGMENTS counts the segments that were updated.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:0   | COUNT          | RO      | 0      | Segments whose estimate packet completed      |
|        |                |         |        | without an abort. Wraps at 2^16.              |
+--------+----------------+---------+--------+-----------------------------------------------+

7.5 SKIPPED (0x10)
------------------

SKIPPED counts the segments that could not start within the wait bound.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:0   | COUNT          | RO      | 0      | Segments skipped. Wraps at 2^16.              |
+--------+----------------+---------+--------+-----------------------------------------------+

7.6 ABORTED (0x14)
------------------

ABORTED counts the segments that were aborted to protect the decision history.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:0   | COUNT          | RO      | 0      | Segments aborted. Wraps at 2^16.              |
+--------+----------------+---------+--------+-----------------------------------------------+

7.7 SWEEP_MAX (0x18)
--------------------

SWEEP_MAX records the longest sweep.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:0   | CYCLES         | WC      | 0      | Longest sweep since the last clear, in        |
|        |                |         |        | ``clk`` cycles from one sweep boundary to the |
|        |                |         |        | next, turnaround and stalls included. A sweep |
|        |                |         |        | cut by an abort is not counted.               |
+--------+----------------+---------+--------+-----------------------------------------------+

SWEEP_MAX is loaded at the ``clk`` edge that ends the first cycle of the next
sweep, or of the flush after the last sweep (*CIR Tracker Specification*,
section 4.4). A sweep of 65,535 cycles or more reads 0xFFFF. This holds in
releases 1.2.1 and 1.4.1. In releases 1.0 to 1.4 a sweep of 2^16 cycles or
more is recorded modulo 2^16.

7.8 LATENCY (0x1C)
------------------

LATENCY records the update latency of the last updated segment.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:0   | CYCLES         | RO      | 0      | Update latency of the last updated segment,   |
|        |                |         |        | in ``clk`` cycles.                            |
+--------+----------------+---------+--------+-----------------------------------------------+

The update latency is the cycle number of the cycle in which the segment's
last estimate beat is accepted (``est_valid``, ``est_ready`` and ``est_last``
high), less the cycle number of the cycle in which the segment completes at
the ports. That is the cycle of its decision 831 with ``dec_valid`` high, or of
its sample 831 if the decisions ran ahead of the samples. Aborted segments are
not measured. A latency of 2^16 cycles or more is recorded modulo 2^16, and
LATE (section 7.11) tells it apart. LATENCY is loaded at the ``clk`` edge that
follows the edge at which the last beat is transferred.

7.9 LATENCY_MAX (0x20)
----------------------

LATENCY_MAX records the longest update latency.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:0   | CYCLES         | WC      | 0      | Longest update latency since the last clear.  |
+--------+----------------+---------+--------+-----------------------------------------------+

LATENCY_MAX compares and keeps the latency modulo 2^16, as LATENCY shows it.
LATENCY_MAX is loaded at the edge that loads LATENCY.

7.10 CONFIG (0x24)
------------------

CONFIG gives the size that the block was built with.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | TAPS           | RO      | 160    | Window length, 5 x LANES.                     |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:8   | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 7:0    | LANES          | RO      | 32     | Number of lanes.                              |
+--------+----------------+---------+--------+-----------------------------------------------+

7.11 LATENCY_LIMIT (0x28)
-------------------------

LATENCY_LIMIT holds the bound against which each recorded update latency is
compared.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:16  | reserved       | RO      | 0      | Reads 0.                                      |
+--------+----------------+---------+--------+-----------------------------------------------+
| 15:8   | LIMIT[15:8]    | RW      | 0x22   | Written when ``wstrb[1]`` is set.             |
+--------+----------------+---------+--------+-----------------------------------------------+
| 7:0    | LIMIT[7:0]     | RW      | 0x60   | Written when ``wstrb[0]`` is set.             |
+--------+----------------+---------+--------+-----------------------------------------------+

LIMIT resets to 8,800 cycles, the latency budget of the *CIR Tracker
Specification*, section 7.1. Every value is accepted, and a write is answered
OKAY whatever its data and strobes. A write with neither ``wstrb[0]`` nor
``wstrb[1]`` set changes nothing.

LATE is set at the ``clk`` edge at which a segment's latency is loaded into
LATENCY (section 7.8), if the latency is greater than LIMIT. The comparison
takes the whole latency, so a latency of 65,536 cycles or more is late
whatever LIMIT holds,
although LATENCY shows it modulo 2^16. A latency equal to LIMIT is not late.
The comparison uses LIMIT as it stands in the ``clk`` cycle before that edge,
which section 8 spells out for a write that meets it. Aborted segments record
no latency and never set LATE.

The latency counts on from the segment's completion in every state, stalls in
the last packet included, and it is restarted only by the next start. A start
therefore clears the record of a long latency even in a cycle in which the
free-running count would pass 65,535, and a segment that finds the tracker
idle is never late because of the time that the tracker spent idle.

8 Commands and collisions
=========================

A command from the register file (CLEAR, a write-one-to-clear, a maximum
clear) reaches the core as a pulse one ``aclk`` cycle long from the edge at
which its write lands. The core acts on it once, at the ``clk`` edge halfway
through the pulse.

An ``aclk`` edge counts as the ``clk`` edge that it follows by the divider's
delay, and the registers on both sides of the boundary keep their hold time
at it, which sign-off checks on the layout. A simulation without
clock-to-output delays shows the outcomes at such a shared edge only with both
edges at one time. With ``aclk`` trailing ``clk`` there, the ``aclk``
registers see the values that the ``clk`` edge has just loaded.

The outcome wherever two requests meet on one register or one resource is
listed below. Where the core acts, a cycle in the table is a ``clk`` cycle.
D is the cycle in which a segment completes at the ports (section 7.8), and S
is the cycle in which it starts (*CIR Tracker Specification*, section 10.2).

+------------------------------------+--------------------------------------------+
| Case                               | Outcome                                    |
+====================================+============================================+
| A read and a write of one register | The read returns the value before the      |
| accepted in one ``aclk`` cycle     | write.                                     |
+------------------------------------+--------------------------------------------+
| A read accepted after a write to   | A read accepted at or before the edge at   |
| any register                       | which the write lands returns the value    |
|                                    | before it. A read accepted at any later    |
|                                    | edge returns the value after it, the       |
|                                    | effect of a command in the core included.  |
+------------------------------------+--------------------------------------------+
| A read of a register that an event | The read returns the value before the      |
| changes in the same cycle          | event.                                     |
+------------------------------------+--------------------------------------------+
| A sticky event and its             | The flag stays set. This holds for LATE    |
| write-one-to-clear in one cycle    | and its recorded latency too.              |
+------------------------------------+--------------------------------------------+
| A maximum register's clear and a   | The register holds the new value.          |
| new value in one cycle             |                                            |
+------------------------------------+--------------------------------------------+
| A LIMIT write that lands at the    | The comparison uses LIMIT before the       |
| ``clk`` edge at which a latency is | write.                                     |
| recorded                           |                                            |
+------------------------------------+--------------------------------------------+
| A LIMIT write that lands at the    | The comparison uses LIMIT after the write. |
| ``aclk`` edge before the ``clk``   |                                            |
| edge at which a latency is         |                                            |
| recorded, so the latency is        |                                            |
| recorded halfway through the       |                                            |
| ``aclk`` cycle of the landing      |                                            |
+------------------------------------+--------------------------------------------+
| A LIMIT write that lands while a   | LIMIT is not sampled at the start. The     |
| segment runs                       | segment's latency is compared with LIMIT   |
|                                    | as it stands when the latency is recorded, |
|                                    | as in the two rows above.                  |
+------------------------------------+--------------------------------------------+
| A read of STATUS or LATENCY        | A read accepted at the ``clk`` edge at     |
| accepted near the edge at which a  | which the latency is recorded returns LATE |
| latency is recorded                | and LATENCY as they were. A read accepted  |
|                                    | at any later edge returns the new values.  |
|                                    | Because a read is accepted at an ``aclk``  |
|                                    | edge, a latency recorded halfway through   |
|                                    | the ``aclk`` cycle before it is already    |
|                                    | seen.                                      |
+------------------------------------+--------------------------------------------+
| CLEAR while a segment runs         | The running segment is not affected. The   |
|                                    | next segment that starts runs cleared.     |
|                                    | Further CLEARs before that start have no   |
|                                    | further effect.                            |
+------------------------------------+--------------------------------------------+
| CLEAR, or the completion of a      | The starting segment takes STEP and the    |
| field-sync segment, in the cycle   | clear request as they stand in cycle       |
| in which a segment starts          | S - 1, so a STEP write that lands, or a    |
|                                    | CLEAR that the core acts on, at the edge   |
|                                    | that begins cycle S is for the next start. |
|                                    | The new request stays pending for the next |
|                                    | start.                                     |
+------------------------------------+--------------------------------------------+
| STEP written while a segment runs  | The running segment keeps the m that it    |
|                                    | sampled at its start. The new value is     |
|                                    | used from the next start.                  |
+------------------------------------+--------------------------------------------+
| STEP written in the cycle in which | The starting segment takes STEP and the    |
| a segment starts                   | clear request as they stand in cycle       |
|                                    | S - 1, so a STEP write that lands, or a    |
|                                    | CLEAR that the core acts on, at the edge   |
|                                    | that begins cycle S is for the next start. |
+------------------------------------+--------------------------------------------+
| ENABLE cleared while a segment     | The segment finishes, sends its packet and |
| runs                               | is counted. Segments that complete while   |
|                                    | ENABLE is 0 are ignored and not counted.   |
+------------------------------------+--------------------------------------------+
| ENABLE cleared while a segment     | The waiting segment was accepted when it   |
| waits                              | completed. It starts when the tracker is   |
|                                    | idle, or it is skipped if it cannot start  |
|                                    | within 256 cycles of its completion.       |
+------------------------------------+--------------------------------------------+
| ENABLE changed in the cycle in     | The completion takes ENABLE as it stands   |
| which the core sees a segment      | in cycle D + 2. A write that lands at the  |
| complete                           | edge that begins that cycle counts, and    |
|                                    | one that lands at the edge that ends it    |
|                                    | does not. ENABLE is sampled only then.     |
+------------------------------------+--------------------------------------------+
| A field-sync segment completes     | The segment is ignored, and it sets the    |
| while ENABLE is 0                  | clear request.                             |
+------------------------------------+--------------------------------------------+

9 Memory ports
==============

Each SRAM port, who uses it, and why two accesses never meet on it or which one
wins, are listed below. None of this is visible at the block's ports, but all
testbench runs assert that no single-port macro gets a read and a write in one
cycle, that port A of E0 and E1 never gets two reads in one cycle and that the
two ports of E0 or E1 never address one word in one cycle.

+------------+--------------------------+----------------------+--------------------------------------+
| Port       | Reads                    | Writes               | Why accesses cannot meet, or what    |
|            |                          |                      | wins                                 |
+============+==========================+======================+======================================+
| S0, S1     | Capture, samples of the  | Capture, samples of  | The write wins, and a read that      |
|            | running segment for the  | its segment          | meets it is dropped. At the nominal  |
|            | root in its last         |                      | rate capture writes a bank only      |
|            | prediction sweep         |                      | after the segment that reads it has  |
|            |                          |                      | ended its prediction sweeps          |
|            |                          |                      | (Specification, section 7.4).        |
|            |                          |                      | Earlier, the running segment is      |
|            |                          |                      | aborted.                             |
+------------+--------------------------+----------------------+--------------------------------------+
| D0, D1     | Capture, main chain feed | Capture, one word    | The write wins. Of two reads on one  |
|            | and shadow chain feed    | each eight decisions | bank the shadow feed's goes first. A |
|            |                          |                      | read that loses is retried in the    |
|            |                          |                      | next cycle while its stream runs on  |
|            |                          |                      | from its prefetch buffer of four     |
|            |                          |                      | words, so neither stream nor capture |
|            |                          |                      | waits.                               |
+------------+--------------------------+----------------------+--------------------------------------+
| E0, E1     | Root, P[n] in prediction | None                 | One read a cycle. Within a sweep the |
| port A     | sweeps 1 to 4.           |                      | symbols alternate between E0 and E1, |
|            | Broadcast, e[n] in       |                      | and the turnaround of 5 cycles       |
|            | gradient sweeps 0 to 4.  |                      | before gradient sweep 0 keeps the    |
|            |                          |                      | last P read and the first e read     |
|            |                          |                      | apart (Specification, section 4.2).  |
+------------+--------------------------+----------------------+--------------------------------------+
| E0, E1     | None                     | Root, P[n] in        | It does not address the word that    |
| port B     |                          | prediction sweeps 0  | port A reads in the same cycle,      |
|            |                          | to 3, then e[n] in   | because within a sweep the read of a |
|            |                          | sweep 4              | symbol leads its write by at least   |
|            |                          |                      | one symbol.                          |
+------------+--------------------------+----------------------+--------------------------------------+
| T          | Update unit, taps for    | Update unit, new     | One unit issues every access. Taps   |
|            | the chain and old taps   | taps                 | start on alternate cycles, with the  |
|            | for the update           |                      | read 4 cycles and the write 7 cycles |
|            |                          |                      | after the start. Chain loads run     |
|            |                          |                      | only in prediction sweeps, and       |
|            |                          |                      | updates only after them. Segments    |
|            |                          |                      | never overlap.                       |
+------------+--------------------------+----------------------+--------------------------------------+

10 Resets
=========

Each reset passes through two flip-flops on its own clock. A domain enters
reset just after the rising edge of its clock that follows the first edge at
which its reset port is sampled low. It leaves reset in the same way, just
after the edge that follows the first one at which the port is sampled high. In
test mode the port drives the domain's reset directly. No port accepts a
transfer in a cycle in which the logic behind it is in reset.

The outcome of each reset alone and of both together is listed below.

+----------------------+------------------------+------------------------+--------------------+
| Item                 | rst_n alone            | aresetn alone          | Both               |
+======================+========================+========================+====================+
| Stream beats         | Dropped while the core | Captured normally      | As for ``rst_n``   |
|                      | is in reset and until  |                        |                    |
|                      | the next ``smp_seg``   |                        |                    |
+----------------------+------------------------+------------------------+--------------------+
| Segment in capture   | Discarded              | Captured normally      | Discarded          |
+----------------------+------------------------+------------------------+--------------------+
| Running segment      | Abandoned and not      | Completes, sends its   | Abandoned          |
|                      | counted                | packet and is counted  |                    |
+----------------------+------------------------+------------------------+--------------------+
| Waiting segment      | Dropped and not        | Starts as usual, as it | Dropped            |
|                      | counted                | was accepted at its    |                    |
|                      |                        | completion             |                    |
+----------------------+------------------------+------------------------+--------------------+
| Segments that        | Processed as usual     | Ignored until ENABLE   | Ignored until      |
| complete after the   |                        | is set again           | ENABLE is set      |
| reset                |                        |                        | again              |
+----------------------+------------------------+------------------------+--------------------+
| Estimate packet      | ``est_valid`` falls at | Continues              | As for ``rst_n``   |
|                      | once, with no          |                        |                    |
|                      | ``est_last``           |                        |                    |
+----------------------+------------------------+------------------------+--------------------+
| Decision history     | Restarts, older        | Kept                   | Restarts           |
|                      | decisions count as     |                        |                    |
|                      | level 0                |                        |                    |
+----------------------+------------------------+------------------------+--------------------+
| Clear request        | Set                    | Kept                   | Set                |
+----------------------+------------------------+------------------------+--------------------+
| CTRL, STEP,          | Kept                   | Defaults (ENABLE 0,    | Defaults           |
| LATENCY_LIMIT        |                        | STEP 10, LIMIT 8,800)  |                    |
+----------------------+------------------------+------------------------+--------------------+
| Core counters and    | Zero                   | Kept                   | Zero               |
| flags                |                        |                        |                    |
+----------------------+------------------------+------------------------+--------------------+
| Pass-through         | Runs on                | Runs on                | Runs on            |
+----------------------+------------------------+------------------------+--------------------+
| AXI ready signals    | Low while the core is  | Low while the AXI      | Low until both     |
|                      | in reset, as seen at   | domain is in reset     | have left reset    |
|                      | ``aclk`` edges         |                        |                    |
+----------------------+------------------------+------------------------+--------------------+
| Pending AXI response | Delivered              | Dropped                | Dropped            |
+----------------------+------------------------+------------------------+--------------------+
| Command in flight    | Lost                   | Lost if the reset      | Lost               |
|                      |                        | takes effect before    |                    |
|                      |                        | the core acts on it    |                    |
+----------------------+------------------------+------------------------+--------------------+

The core counters and flags are SEGMENTS, SKIPPED, ABORTED, SWEEP_MAX, LATENCY,
LATENCY_MAX, BUSY and the sticky flags of STATUS, LATE included. A core reset
also ends the measurement of a running segment's latency, which is then never
recorded. A command in flight when a
core reset begins is lost, and the reset sets a clear request in any case. The
two resets can be released in either order.

The first transfers after a reset are accepted as follows.

* The first stream beat that can be captured after a core reset is the one
  sampled at the second rising edge of ``clk`` after the first one at which
  ``rst_n`` is sampled high. If it carries ``smp_seg``, it arms a segment.
* The AXI ready signals rise just after the later of two ``aclk`` edges:
  the one at which the AXI domain leaves reset, and the first one at which
  the core is seen out of reset. The flip-flop that samples the core reset
  on ``aclk`` has no reset, so it sees the true core state also in the first
  cycle after an AXI reset. An access presented in that cycle is accepted at
  its end.
* A read accepted in that first cycle returns the registers as the resets
  left them. After ``aresetn`` alone, LATENCY_LIMIT reads 0x00002260 and
  STATUS reads as before the reset, LATE included. After ``rst_n`` alone,
  STATUS reads 0x00000002 and LATENCY_LIMIT keeps the last value written. A
  write to either register accepted in that cycle lands at the next edge as
  usual.

11 Test mode
============

While ``test_mode`` is high the reset synchronizers are bypassed and the
enables of all seven SRAMs are forced off, whatever the level of ``scan_en``.
With ``scan_en`` low the flip-flops keep their function.

``test_mode`` must be raised only while the tracker is idle and both streams
are quiet. The outcome of raising it while a segment is captured or processed
is not defined, because the macros can then be neither read nor written.
Capture still pairs and checks the streams as usual. A word whose write
reaches its macro while ``test_mode`` is high is lost, and the macro keeps its
old content. The write of a word reaches the macro in
the second cycle after the beat that completes it (*CIR Tracker
Specification*, section 5). A segment whose samples arrive in test mode
therefore still completes. Once ``test_mode`` is low again, it is processed
with the old content of its bank in place of those samples.
