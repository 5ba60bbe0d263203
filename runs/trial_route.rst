.. ----------------------------------------------------------------------------
.. trial_route.rst   Trial clock tree, route and partial sign-off
.. ----------------------------------------------------------------------------

==========================
Trial Route and Sign-off
==========================

1 Run
=====

The placement of run lanes-32 was taken on through the flow's clock tree and
routing stages (``make THREADS=4 route`` at commit c875a2b, RTL of d9bed7f,
58 s in all), without antenna repair beyond the router's own and without a
GDS. The sign-off command then ran every check that needs no GDS and no
testbench figures:

::

    signoff run signoff/cir_tracker.toml --out OUT -j 6 --only \
      coverage,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,
      routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
      constrained,exceptions,goals

OUT was a scratch folder under ``build/``. It took about nine minutes. This run decides what the next step must do. It is
not a sign-off of the block.

2 Result
========

Nineteen checks passed, among them gatesim, equiv, rtl, coverage, crossings,
routing, clocks, electrical, power and ir. The main figures are listed below.

==========================  =========================================
Figure                      Value
==========================  =========================================
Setup slack, all modes      +1.464 ns
Hold slack, all modes       -0.462 ns (output ports, see below)
Placed cells                33,210 (after the clock tree)
Utilization                 48.8%
Clock latency, skew         1.652 ns, 0.163 ns
Port register skew          0.082 ns
Clock slew (typical)        52 ps
Router violations           0
Wire length                 1.82 m
Power (workload)            34.5 mW
Static IR drop              0.11%
RTL coverage                100% of lines, 98.7% of branches
==========================  =========================================

Four checks failed:

::

    FAIL structure  unread_input: 38 unread inputs not listed under [[allow]]
    FAIL antenna    nets: clk on TopMetal1 at clkbuf_0_clk/A (ratio 221.51, at most 200.00)
    FAIL slack      output_hold/func/fast_1p32V_m40C: -0.14526 ns,
                    u_regs.rdata[16]$_DFFE_PP0P_/Q to axi_rdata[16]; 41 of 180 endpoints miss
                    output_hold/shift/slow_1p08V_125C: -0.4622 ns,
                    u_regs.bresp[0]$_DFFE_PP0P_/Q to scan_out[7]; 1 of 188 endpoints miss
    ERROR goals     the testbench figures are measured only when the bench runs

3 Diagnosis and follow-up
=========================

The unread inputs are the two low address bits, the protection bits, the
upper byte strobes and write data bits 31:7, which no register uses. They are
now listed under ``[[allow]]`` with that reason, and structure passes
(``--only structure``, commit after c875a2b).

The output hold misses come from port registers that launch straight into
output ports with a 0 ns minimum budget, while the flow repairs hold against
ideal port timing. The port budgets must follow the clock tree (the SDC is to
be sourced again after the tree) and hold repair must include the output
ports. The long clock wire on TopMetal1 needs antenna repair after global
routing. Both belong to the next step, the first full pass through routing,
and stand in ``signoff/pending`` until then.

4 Not checked
=============

DRC and LVS were not run, because no GDS has been written yet. The lock,
design, bench, mutants, rebuilt, levels, faults and record checks were left
out of this run.
