.. ----------------------------------------------------------------------------
.. ir_drop.rst   Static IR drop fed at the chip grid
.. ----------------------------------------------------------------------------

==================================
Static IR Drop at the Chip Grid
==================================

1 Cause
=======

Run signoff-1 reported a static drop of 0.08% (1.0 mV) with each supply fed
over all of its TopMetal1 pin shapes, because the sign-off configuration gave
no feed points. The chip does not supply the block that way. Its TopMetal2
straps run east-west over the block and reach the TopMetal1 straps only where
they cross them, so the figure did not show how the block is fed.

2 Fix
=====

The positions of the chip's TopMetal2 straps are now fixed in the *CIR Tracker
Specification*, section 8.5. The straps are 10 um wide, with VDD centred at
y = 26.46 + 75.6 k um and VSS at y = 64.26 + 75.6 k um from the south die
edge. ``flow/power_sources.py`` reads the TopMetal1 shapes of VDD and VSS from
the final DEF and writes one feed point at the centre of every crossing with a
chip strap of the same net into ``signoff/cir_tracker.power.toml``, which the
sign-off configuration includes. ``make power-sources`` regenerates the
fragment, and it gives 456 points on VDD (442 on the 26 full-height straps and
14 on the six short straps beside the macros) and 416 on VSS.

The generator stops with an error when a net has no TopMetal1 strap, or when
the centre of a crossing is off the net's wires or also on another net's.
``make power-sources-fails`` plants three faults in copies of the final DEF
(every TopMetal1 strap removed, the westmost VDD strap cut short inside the
band of the first chip strap, and the westmost VSS strap moved onto that VDD
strap) and passes only when each is rejected.

::

    as expected  no_straps: power_sources: VDD: no TopMetal1 straps
    as expected  short_strap: power_sources: VDD: crossing at (28.500, 26.460) um is off the net's TopMetal1 wires
    as expected  shorted_strap: power_sources: VDD: crossing at (28.500, 26.460) um also lies on another net's TopMetal1 wires

3 Runs
======

Run ir-sources is ``signoff run signoff/cir_tracker.toml --only ir,power`` on
two threads with the fragment included. It reads the routed layout of the
committed design from the build folder (final DEF checksum d46d2740c660). Run
ir-pins is the same command on a copy of the configuration without the
fragment, on the same layout, so it feeds the supplies as signoff-1 did (84
VDD and 78 VSS pin shapes). Both use the power of the sustained workload at
the typical corner (33.6 mW).

The run ended with the lines below, and the items of its report give the
worst point of each net.

::

    PASS  power        4 of 4 items passed, 119 s
    PASS  ir           2 of 2 items passed, 284 s
            note: static, with ideal supplies: VDD at the 456 points of power.sources; VSS at the 416 points of power.sources

    drop/VDD  0.08325 % (at most 3), 0.999 mV at output245 (1979.01, 582.287)
    drop/VSS  0.0855 % (at most 3), 1.03 mV at rebuffer2266 (566.223, 646.685)

The drop of each net before and after the change is listed below.

==========  ==========  ================  ================  ================
Run         Feed        VDD               VSS               Worse net
==========  ==========  ================  ================  ================
signoff-1   Pin shapes  Not kept          Not kept          0.08% (1.0 mV)
ir-pins     Pin shapes  0.082% (0.99 mV)  0.085% (1.02 mV)  0.085% (1.02 mV)
ir-sources  Crossings   0.083% (1.00 mV)  0.086% (1.03 mV)  0.086% (1.03 mV)
==========  ==========  ================  ================  ================

Feeding at the crossings raises the worst drop by 10 to 12 uV on each net,
and the average drop that the solver reports from 0.129 to 0.133 mV on VDD
and from 0.126 to 0.130 mV on VSS. The drop lies almost entirely in the
Metal1 rails and the vias below the straps, because no point of a thick
TopMetal1 strap is more than 37.8 um from a feed point. The
worst VDD point lies at the east core edge among the output buffers of
``pt_out`` (output245 drives ``pt_out[16]``), on the rail ends east of the
last VDD strap at x = 1,918.5 um, which are fed from one side. The worst VSS
point lies in the row of repeaters of the pass-through hop along the north
edge of the corridor, between the VSS straps at x = 519.9 and 595.5 um. Both nets stay far below the limit of 3%, so the grid is kept.

4 Whole run on the gated layout
===============================

Run signoff-3, the whole sign-off run on the layout of the clock-gated RTL
(commit 4f7f580), read the fragment through the configuration and fed both
nets at the 872 crossings. At its workload power of 29.4 mW the worst static
drop is 0.918 mV (0.077%) on VDD and 0.968 mV (0.081%) on VSS, against the
limit of 3% per rail.

5 Not run or not checked
========================

* The feed points are ideal. The resistance of the chip's TopMetal2 straps
  and of the TopVia2 cuts is the chip's share and is not modelled.
* The drop is static, at the typical corner and the workload's average
  power. The slow corner and dynamic drop were not analyzed.
* Current density was not judged. The largest current in one segment of the
  solved grid was 0.127 mA on VDD and 0.139 mA on VSS, not compared with the
  kit's limits.
* The fragment is regenerated from the final DEF and compared with the
  committed one by ``make power-sources-check``, which ``make signoff`` and
  CI run. It must be regenerated and committed whenever the TopMetal1 straps
  move.
