.. ----------------------------------------------------------------------------
.. mutants.rst   Mutant runs of the testbench at two seeds
.. ----------------------------------------------------------------------------

=====================
Testbench Mutant Runs
=====================

1 Runs
======

The testbench and its mutant check were run on the RTL of commit a959fd6,
whose capture unit was last changed by commit 41e9f9f. The pairing run
included the directed cases of section 2. The commands were given from the
repository root::

    signoff run signoff/cir_tracker.toml --only lock,design,bench --out build/v4/bench
    signoff run signoff/cir_tracker.toml --only mutants --out build/v4/mut -j 8
    signoff run signoff/cir_tracker.toml --only mutants --seed 2 --out build/v4/mut2 -j 8

The results are listed below. The bars are 26 of 30 mutants drawn over all
modules and 14 of 20 drawn in control logic.

=========  ====  ======  ============  ==============  ==================
Check      Seed  Result  All modules   Control logic   Time
=========  ====  ======  ============  ==============  ==================
bench            PASS    8 of 8 runs                   22 s (13.2 s sim.)
mutants    1     PASS    26 of 30      19 of 20        214 s
mutants    2     PASS    28 of 30      17 of 20        201 s
=========  ====  ======  ============  ==============  ==================

No mutant was proved equivalent. The command set aside and redrew 25 draws at
seed 1 and 18 at seed 2 by its own rule, because each changed only the idle
pins of a RAM, reads that no output uses, the order of words or scan mode.

2 Sample that completes a segment
=================================

Decisions may run ahead of their samples within a segment, so a segment can
complete on its sample 831. Before commit 41e9f9f, a stray ``dec_seg`` or an
833rd decision in that cycle discarded the pair being captured and also
blocked the store of sample word 415. The segment was then processed with the
word left in its bank by an earlier segment. The *CIR Tracker Interface*,
section 3.2, rule 2, requires that word to be written. No run of the bench
reached this cycle, and every run passed on the capture unit before the fix.

The pairing run now ends with two directed cases. In each, a segment has a
lag of 20 at its first decision and leads by 8 symbols at its last, and the
stray beat falls in the cycle of its sample 831. The first case uses a lone
``dec_seg`` (PAIR_ERR), and the second an 833rd decision (LENGTH_ERR). The
generator asserts that decision 831 comes earlier, that the completion and the
error share the cycle, that the segment completes and is not discarded, and
that the bank held a different word 415 before. The run is now 281,116 cycles
long and takes about 3 s.

The pairing run on the two versions of the capture unit gave the following
results. Generated with one of the two cases alone, the run fails with 101
failures on the old capture unit for either case.

=========================  ================  =================================
Capture unit               Cases before      Cases with the directed cases
=========================  ================  =================================
Before commit 41e9f9f      PASS              FAIL, 187 failures
Commit 41e9f9f             PASS              PASS
=========================  ================  =================================

The first failures on the old capture unit were the following::

    BENCH FAIL cycle 240905: packet 16 beat 0 is fc2dffb200130008, model fc2effb200140008
    BENCH FAIL cycle 240913: packet 16 beat 1 is fff2ffb6ffdaffd6, model fff2ffb7ffdaffd6
    BENCH FAIL 187 failures

3 Survivors at seed 1
=====================

The survivors at seed 1 are listed below with the reason that they change no
port in a way that the specification defines.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Place and change
     - Reason
   * - 1
     - ``sram_2p_512x32.sv:27``, ``~test_mode`` stuck at 1 in the write
       enable of E1
     - E1 is written only while a segment runs. The change shows only if
       ``test_mode`` is high during a segment, and the specification leaves
       that outcome undefined (*CIR Tracker Interface*, section 11).
   * - 3
     - ``capture.sv:550``, ``dec_write_word[0] == stream_addr[1][0]`` stuck
       at 1 in ``stream_grant``
     - The shadow stream's read is held back by every decision write, not
       only by one to its own bank. That delays a read by one cycle at most,
       and the start allows one cycle of slack, so every decision still
       reaches the lanes in time.
   * - 26
     - ``reduction_tree.sv:350``, ``e0_wr_en`` never reset
     - The tree stage that drives ``e0_wr_en`` is reset, so the register
       falls one clock edge into any core reset. A word that it may write
       around the reset is written again by sweep 0 of the next segment
       before it is read.
   * - 27
     - ``capture.sv:416``, ``s0_q`` never reset
     - The register takes the read data of S0 in every cycle and is used
       only after a read.
   * - 104
     - ``capture.sv:276``, ``!other_error`` stuck at 1 in
       ``dec_accept && !other_error``
     - The two terms are never true together. An accepted ``dec_seg`` needs
       an ``smp_seg`` in its cycle or a waiting segment, which has at most
       49 samples, so no long sample can meet it. Every other error term
       excludes an accepted flag. The guard is redundant, but the command
       did not prove it.

4 Survivors at seed 2
=====================

The survivors at seed 2 are listed below. Number 100 is the one that a test
could still reach.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Place and change
     - Reason
   * - 15
     - ``sequencer.sv:133``, ``sweep[2]`` stuck at 1 in ``sweep < 4'd5``
       (``next_free``)
     - ``next_free`` becomes ``chain_free`` at the end of sweeps 1 to 3. The
       drain chain is empty during the prediction sweeps, because every start
       clears it and only gradient sweeps load it, so the sweep boundary is
       unchanged.
   * - 25
     - ``capture.sv:354``, the store term of ``smp_take`` stuck at 1
     - Samples are packed and written in every cycle. An extra write goes to
       the bank of the segment being captured, or of the one just discarded,
       and the beat that completes the word writes it again before any read.
       No running segment reads that bank.
   * - 96
     - ``sequencer.sv:108``, ``seg_done && cfg_enable`` stuck at 1 for
       ``wait_history``
     - ``wait_history`` copies ``done_history`` in every cycle. That value
       changes only at a completion. Under the pairing rules the next
       completion comes at least 783 sample beats later, long after the
       waiting segment has started or been skipped (W = 256).
   * - 100
     - ``tap_update.sv:71``, ``load_active <= 1'b0`` inverted on an abort
     - After an abort the chain load runs on for up to 63 cycles. Its reads
       fall above the last tap, or share the cycle of an update access whose
       address and write go ahead. It also shifts the lane chain, which can
       change only a tap whose update is under way at the abort. Both aborts
       of the stall run fall outside the drains, so no run reaches that
       case.
   * - 108
     - ``tap_update.sv:119``, ``stored_mode`` never reset
     - ``stored_mode`` acts only through a tap start, which needs
       ``next_tap`` at or below the last tap. ``next_tap`` is reset above it,
       and every start clears ``stored_mode`` before its first tap.

Number 25 is on the line that commit 41e9f9f changed. Stuck at 1 it stores
every sample, while the directed cases of section 2 catch the opposite fault,
a store that is lost.

5 Gated RTL
===========

The check was run again at both seeds on the RTL that clocks every bank with
an enable through a gate (run record *Clock Gating*), in runs gating-function
and gating-mutants-2. The results are listed below.

=========  ====  ======  ============  ==============  ======
Check      Seed  Result  All modules   Control logic   Time
=========  ====  ======  ============  ==============  ======
mutants    1     PASS    26 of 30      19 of 20        307 s
mutants    2     PASS    28 of 30      18 of 20        252 s
=========  ====  ======  ============  ==============  ======

The draw moved with the changed lines, and the survivors are renumbered. At
seed 1, survivors 2, 16, 27 and 28 are the survivors 1, 3, 26 and 27 of
section 3, at their new lines, and at seed 2 survivors 15, 26, 97 and 104 are
the survivors 15, 25, 100 and 108 of section 4. Their reasons stand. The
earlier control survivor 104 of seed 1 is no longer drawn, because its
expression became the named enable ``dec_open``, and survivor 96 of seed 2 is
no longer drawn either. The command set aside and redrew 26 draws at seed 1,
and 19 over all modules and 109 in control logic at seed 2, by its own rule.
One survivor is new, listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Place and change
     - Reason
   * - 91 (seed 1)
     - ``clock_gate.sv:19``, ``~reset_n`` inverted in ``enable | ~reset_n``,
       at the tap or accumulator gate of lane group 4
     - The gate then stays open outside reset. In a cycle in which none of
       its lane controls is set, the register loads its own value, because
       the accumulator adds nothing without ``CTL_ACC_EN``. The mutant
       changes when the register is clocked and never what it holds, so no
       test can catch it. The command did not prove this in its time.

6 Not checked
=============

The reasons in sections 3 to 5 rest on reading the RTL against the
specification, not on a proof. Survivor 100 (97 on the gated RTL) stays open
until a run places an abort inside the drain of a gradient sweep. The mutant
check was not run on the capture unit before the fix. Coverage, gate-level
simulation and every layout and timing check were left out of the runs of
sections 1 to 4.
