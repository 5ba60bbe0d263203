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
``clk``          in    1             Core clock, 115 MHz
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
``test_mode``    in    1             Bypasses the reset synchronizers and forces the SRAM enables off
``scan_in``      in    8             Scan chain inputs
``scan_out``     out   8             Scan chain outputs. Tied low in the RTL until the chains are stitched.
===============  ====  =====  =====  ===========

TAPS is 5 x LANES, which is 160 at the planned LANES = 32.

2 Port timing
=============

The budgets below are the external delays at the ports in mode func, and in
mode shift for all ports. They count from the mean clock arrival at the port
registers. The last column is what remains inside the block for the path
between the pin and its register, after the 0.26 ns setup uncertainty.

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

The minimum delay is 0 ns on all budgeted ports, with a hold uncertainty of
0.05 ns. Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. The
sample, decision, estimate and pass-through ports go straight into or come
straight out of registers. The AXI4-Lite budgets are against ``aclk``, whose
relation to ``clk`` is given in the *CIR Tracker Specification*, section 6.1.
Clocks, resets and the test ports carry no delay budget in mode func.

3 Sample and decision streams
=============================

Samples and decisions are valid-only streams with no back-pressure. A beat can
come in any cycle, back to back, and each beat is taken unless a rule below
drops it. ``smp_seg`` and ``dec_seg`` mark symbol 0 of a segment, and
``smp_field`` and ``dec_field`` mark symbol 0 of a field-sync segment.

Segments are paired by order. ``smp_seg`` arms a segment. The decision lag is
the number of sample beats of the armed segment received in cycles before the
``dec_seg`` beat, so a ``dec_seg`` in the same cycle as ``smp_seg`` has lag 0.
The pair is accepted if the lag is 0 to 48. A segment is complete when its
832nd sample and its 832nd decision have been captured, and a field-sync
segment (``smp_field`` and ``dec_field`` both set) sets a clear request when it
completes.

The errors below each discard the pair being captured, set their sticky flag
in STATUS and resynchronize the streams.

+-------------+----------------------------------------------------------------+
| Flag        | Condition                                                      |
+=============+================================================================+
| PAIR_ERR    | A ``dec_seg`` with no armed segment, a lag over 48 (no         |
|             | ``dec_seg`` by the cycle of the 49th sample beat), or a second |
|             | ``smp_seg`` before the pair's ``dec_seg``.                     |
+-------------+----------------------------------------------------------------+
| LENGTH_ERR  | A sample or decision stream of a segment with other than 832   |
|             | beats, that is a seg flag before beat 832 (short) or a beat    |
|             | 832 without a seg flag (long). A second ``smp_seg`` before the |
|             | pair's ``dec_seg`` also sets it.                               |
+-------------+----------------------------------------------------------------+
| FIELD_ERR   | ``smp_field`` and ``dec_field`` of one pair disagree.          |
+-------------+----------------------------------------------------------------+

After an error both streams drop beats until the next ``smp_seg``, which arms
a new segment. The ``smp_seg`` that ends a short segment, or that comes a
second time before ``dec_seg``, arms the next segment at once. A completed
segment is never discarded, so a length error on its successor discards only
the successor. The history restarts with decision 0 of the next accepted
segment, and the first window after it counts the missing decisions as
level 0. Each condition sets its own flag, and one event can set more than one.

The timing guarantees of the *CIR Tracker Specification*, section 7, assume
the nominal symbol rate. A burst of beats within a segment is accepted, but
segments that arrive faster on average are outside those guarantees.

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
segment skip, and a stall of about 28,000 to 33,000 cycles aborts the running
segment (*CIR Tracker Specification*, sections 7.3 and 7.4). An aborted
segment still completes its packet, with ``est_first`` and ``est_last``. Its
taps that were not updated are sent with the values that the segment read, and
nothing at the port marks the packet as aborted.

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

* AW and W are accepted independently, in either order or together. The slave
  holds whichever came first until it has the other, and the write takes
  effect in the cycle in which the later of the two is accepted. That cycle is
  the one in which the write counts as accepted.
* B follows in a later cycle. A new write is not accepted until the B
  handshake is complete, so at most one write is outstanding.
* R follows AR by at least one cycle, and at most one read is outstanding.
  Reads and writes are independent and can be accepted in the same cycle.
* A read returns the value that the register holds in the cycle in which its
  address is accepted.
* A write changes only the byte lanes whose strobe is set. CLEAR and the
  write-one-to-clear bits act only when ``wstrb[0]`` is set.
* A read of an unmapped offset returns 0 with SLVERR, and a write to one is
  ignored with SLVERR. A write to a read-only register is ignored with OKAY,
  except that a write to a WC register clears it.

7 Registers
===========

The register map is listed below. CTRL and STEP live in the ``aclk`` domain
and are reset by ``aresetn`` alone. The other registers live in the ``clk``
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
| 0      | ENABLE         | RW      | 0      | Lets completed segments start.                |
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
|        |                |         |        | answered SLVERR and changes nothing.          |
+--------+----------------+---------+--------+-----------------------------------------------+

7.3 STATUS (0x08)
-----------------

STATUS shows the state of the tracker and holds the sticky error flags.

+--------+----------------+---------+--------+-----------------------------------------------+
| Bits   | Name           | Access  | Reset  | Description                                   |
+========+================+=========+========+===============================================+
| 31:7   | reserved       | RO      | 0      | Reads 0.                                      |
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
|        |                |         |        | acceptance of its last estimate beat.         |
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
|        |                |         |        | next, turnaround and stalls included.         |
+--------+----------------+---------+--------+-----------------------------------------------+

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
high), less the cycle number of the cycle in which its decision 831 is on the
ports with ``dec_valid`` high. Aborted segments are not measured.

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

8 Commands and collisions
=========================

A command from the register file (CLEAR, a write-one-to-clear, a maximum
clear) reaches the core as a pulse one ``aclk`` cycle long, and the core acts
on it once. The outcome wherever two requests meet on one register or one
resource is listed below. Where the core acts, a cycle in the table is a
``clk`` cycle.

+------------------------------------+--------------------------------------------+
| Case                               | Outcome                                    |
+====================================+============================================+
| A read and a write of one register | The read returns the value before the      |
| accepted in one ``aclk`` cycle     | write.                                     |
+------------------------------------+--------------------------------------------+
| A read of a register that an event | The read returns the value before the      |
| changes in the same cycle          | event.                                     |
+------------------------------------+--------------------------------------------+
| A read after a write of CTRL or    | From the next ``aclk`` cycle on, the read  |
| STEP                               | returns the new value.                     |
+------------------------------------+--------------------------------------------+
| A read after a CLEAR,              | A read accepted two or more ``aclk``       |
| write-one-to-clear or maximum      | cycles after the write returns the new     |
| clear                              | value. A read accepted in the next cycle   |
|                                    | can return either value.                   |
+------------------------------------+--------------------------------------------+
| A sticky event and its             | The flag stays set.                        |
| write-one-to-clear in one cycle    |                                            |
+------------------------------------+--------------------------------------------+
| A maximum register's clear and a   | The register holds the new value.          |
| new value in one cycle             |                                            |
+------------------------------------+--------------------------------------------+
| CLEAR while a segment runs         | The running segment is not affected. The   |
|                                    | next segment that starts runs cleared.     |
|                                    | Further CLEARs before that start have no   |
|                                    | further effect.                            |
+------------------------------------+--------------------------------------------+
| CLEAR in the cycle in which a      | The starting segment takes the request as  |
| segment starts                     | it stood before that cycle, and the new    |
|                                    | request stays pending for the next start.  |
+------------------------------------+--------------------------------------------+
| STEP written while a segment runs  | The running segment keeps the m that it    |
|                                    | sampled at its start. The new value is     |
|                                    | used from the next start.                  |
+------------------------------------+--------------------------------------------+
| STEP written in the cycle in which | The starting segment takes the value       |
| a segment starts                   | before the write.                          |
+------------------------------------+--------------------------------------------+
| ENABLE cleared while a segment     | The segment finishes, sends its packet and |
| runs                               | is counted. Segments that complete while   |
|                                    | ENABLE is clear are ignored and not        |
|                                    | counted.                                   |
+------------------------------------+--------------------------------------------+
| ENABLE cleared while a segment     | The waiting segment does not start. It is  |
| waits                              | skipped and counted when its wait bound    |
|                                    | runs out, unless ENABLE is set again       |
|                                    | first.                                     |
+------------------------------------+--------------------------------------------+
| ENABLE changed in the cycle in     | The completion sees the value before the   |
| which a segment completes          | change.                                    |
+------------------------------------+--------------------------------------------+

9 Memory ports
==============

Each SRAM port, who uses it, and why two accesses never meet on it or which one
wins, are listed below. None of this is visible at the block's ports, but all
testbench runs assert that no single port gets a read and a write in one cycle
and that the two ports of E0 or E1 never address one word in one cycle.

+------------+--------------------------+----------------------+--------------------------------------+
| Port       | Reads                    | Writes               | Why accesses cannot meet, or what    |
|            |                          |                      | wins                                 |
+============+==========================+======================+======================================+
| S0, S1     | Root, samples of the     | Capture, samples of  | Never both in one cycle. Capture     |
|            | running segment in its   | its segment          | writes a bank only after the last    |
|            | last prediction sweep    |                      | segment that reads it has ended its  |
|            |                          |                      | prediction sweeps (Specification,    |
|            |                          |                      | section 7.4).                        |
+------------+--------------------------+----------------------+--------------------------------------+
| D0, D1     | Main chain feed and      | Capture, one word    | The write wins. A read that loses is |
|            | shadow chain feed        | each eight decisions | retried in the next cycle while its  |
|            |                          |                      | stream runs on from its prefetch     |
|            |                          |                      | buffer of at least four words, so    |
|            |                          |                      | neither stream nor capture waits.    |
|            |                          |                      | The order of the two reads on one    |
|            |                          |                      | bank is free.                        |
+------------+--------------------------+----------------------+--------------------------------------+
| E0, E1     | Root, P[n] in prediction | None                 | One read a cycle. Within a sweep the |
| port A     | sweeps 1 to 4.           |                      | symbols alternate between E0 and E1, |
|            | Broadcast, e[n] in       |                      | and the turnaround of at least a + b |
|            | gradient sweeps 0 to 4.  |                      | cycles before gradient sweep 0 keeps |
|            |                          |                      | the last P read and the first e read |
|            |                          |                      | apart.                               |
+------------+--------------------------+----------------------+--------------------------------------+
| E0, E1     | None                     | Root, P[n] in        | It does not address the word that    |
| port B     |                          | prediction sweeps 0  | port A reads in the same cycle,      |
|            |                          | to 4, then e[n] over | because within a sweep the read of a |
|            |                          | it in sweep 4        | symbol leads its write by at least   |
|            |                          |                      | one symbol.                          |
+------------+--------------------------+----------------------+--------------------------------------+
| T          | Update unit, taps for    | Update unit, new     | One unit issues every access, one a  |
|            | the chain, old taps for  | taps                 | cycle. Segments never overlap, so    |
|            | the update and stored    |                      | the tap loads of a segment cannot    |
|            | taps at an abort         |                      | meet the updates of the previous     |
|            |                          |                      | one.                                 |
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
| Waiting segment      | Dropped and not        | Does not start,        | Dropped            |
|                      | counted                | skipped when its wait  |                    |
|                      |                        | bound runs out         |                    |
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
| CTRL, STEP           | Kept                   | Defaults (ENABLE 0,    | Defaults           |
|                      |                        | STEP 10)               |                    |
+----------------------+------------------------+------------------------+--------------------+
| Core counters and    | Zero                   | Kept                   | Zero               |
| flags                |                        |                        |                    |
+----------------------+------------------------+------------------------+--------------------+
| Pass-through         | Runs on                | Runs on                | Runs on            |
+----------------------+------------------------+------------------------+--------------------+
| AXI ready signals    | Low while the core is  | Low while the AXI      | Low until both     |
|                      | in reset               | domain is in reset     | have left reset    |
+----------------------+------------------------+------------------------+--------------------+
| Pending AXI response | Delivered              | Dropped                | Dropped            |
+----------------------+------------------------+------------------------+--------------------+
| Command in flight    | Lost                   | Lost if the reset      | Lost               |
|                      |                        | takes effect before    |                    |
|                      |                        | the core acts on it    |                    |
+----------------------+------------------------+------------------------+--------------------+

The core counters and flags are SEGMENTS, SKIPPED, ABORTED, SWEEP_MAX, LATENCY,
LATENCY_MAX, BUSY and the sticky flags of STATUS. A command in flight when a
core reset begins is lost, and the reset sets a clear request in any case. The
two resets can be released in either order.

The first transfers after a reset are accepted as follows.

* The first stream beat that can be captured after a core reset is the one
  sampled at the second rising edge of ``clk`` after the first one at which
  ``rst_n`` is sampled high. If it carries ``smp_seg``, it arms a segment.
* An AXI4-Lite access presented in the first ``aclk`` cycle that begins after
  both domains have left reset is accepted at the end of that cycle.
