# Modburyn-CIR

`cir_tracker` is the data-aided channel impulse response tracker of an ATSC
8-VSB mobile demodulator, hardened flat in IHP SG13G2. It buffers each
832-symbol segment of samples and tentative decisions, runs a block LMS over
160 taps with 32 lanes, and sends the updated estimate to the equalizer once a
segment. The block has seven SRAM macros and about 31,900 standard cells as
routed, and a 72-bit pass-through bus crosses it from west to east. It comes
in two speed grades: 115 MHz (releases 1.0 and 1.1, the low-power release 1.3
and its compact outline, release 1.4) and 133 MHz (release 1.2). Releases 1.0
to 1.3 share one outline and one pin order, and release 1.4 keeps that pin
order along every edge in a die of 2.0 mm2 in place of 2.5 mm2. Releases
1.2.1 and 1.4.1 are releases 1.2 and 1.4 with a sweep timer that holds at
its maximum, so that a long stalled sweep no longer wraps in SWEEP_MAX.

![Routed layout of release 1.4](doc/images/routed_compact.png)

The picture shows the routed layout of release 1.4 (runs record-1.4 and
signoff-9):
decision, error and sample memories in two rows along the north and south
edges, the tap store turned at the south-east corner with its pins facing
west, the lanes and tree in the centre band and the pass-through corridor at
mid-height. The layouts of releases 1.0 to 1.3 have a larger die with the
tap store at the east end of the south row
([release 1.0](doc/images/routed.png),
[release 1.1](doc/images/routed_1.1.png),
[release 1.2](doc/images/routed_133.png),
[release 1.3](doc/images/routed_lp.png)).

## Releases

Each release is named by its commit here and in
[runs/release.rst](runs/release.rst), and the release commit's message names
the release. No tag is part of the repository.

| Release | Commit | Content | Sign-off runs |
|---|---|---|---|
| 1.0 | b0172b9 | The block as first signed off, 115 MHz | signoff-4 and release-1 at 62903a0, signoff-5 and release-2 at bb87578 |
| 1.1 | b61a5a8 | LATENCY_LIMIT and STATUS.LATE, made by an ECO on the routed 1.0 database; hand-off views from sign-off's extraction for both releases | signoff-6 and release-3 at 0f1327c |
| 1.2 | 9e1b514 | The 133 MHz speed grade of the 1.1 RTL, built beside the 115 MHz grade | signoff-7 and release-4 at 8cc2921 |
| 1.3 | c4e36c3 | The low-power revision of the 115 MHz block, 26.13 mW, which replaces 1.1 in the same place | signoff-8 and release-5 at ef96c0b |
| 1.4 | 22f7822 | Release 1.3 in a compact outline, die 1,997,616 um2, same pin order along every edge | signoff-9 and release-6 at b315e8f |
| 1.2.1 | f85ae49 | Release 1.2 with the saturating sweep timer, made by an ECO on the routed 1.2 database | signoff-10 and release-7, on the inputs of 5931a76 |
| 1.4.1 | f85ae49 | Release 1.4 with the saturating sweep timer, made by an ECO on the routed 1.4 database | signoff-10 and release-8, on the inputs of 5931a76 |

Release 1.1 adds a programmable bound on the update latency and a sticky flag
that the equalizer's firmware reads in place of polling LATENCY
([doc/specification.rst](doc/specification.rst), section 11, and
[doc/interface.rst](doc/interface.rst), sections 7.11 and 8). The 1.0 RTL,
testbench and cases are locked as released. The change is held as patches in
[eco/](eco/) that the build applies to a copy, and the 1.1 layout is made from
the rebuilt 1.0 database by the ECO stages, with no released cell moved
([runs/eco_latency_alarm.rst](runs/eco_latency_alarm.rst)).

Release 1.2 implements the 1.1 RTL again at a 7.5 ns core clock
([doc/specification.rst](doc/specification.rst), section 12). The update
latency of 8,502 cycles is then 63.8 us in place of 73.9 us. The grade is a
setting of the same flow (`make GRADE=133`, built in `build/g133`): one set
of constraints selects its periods and port budgets, its floorplan and grid
come from the released scripts, and its pins are copied from the 1.1 view, so
either grade fits the same place in the chip. The E0 and E1 read ports are
clocked 0.15 ns early and the sample read registers 0.13 ns late
([runs/grade_133.rst](runs/grade_133.rst)). The 115 MHz grade stays as
released.

Release 1.3 is a low-power revision of the 115 MHz block with the function,
registers, cycles at the ports, pins and outline of release 1.1, so it takes
1.1's place in the chip with no change around it
([doc/specification.rst](doc/specification.rst), section 13). A patch over
the 1.1 RTL in [lp/](lp/) holds the lane products from the reduction tree in
gradient sweeps, gates the quadrant sums, loads the error broadcast only for
error reads and gates the read data registers at the macro pins between
reads, with 24 new clock gates; the clock trees leave out the largest buffer.
The release is a setting of the same flow (`make REVISION=lp`, built in
`build/lp`), and its power on the locked workload fell from 29.44 to
26.13 mW ([runs/power_recovery.rst](runs/power_recovery.rst)).

Release 1.4 builds the 1.3 RTL unchanged in an outline of its own, for a chip
that has less room for the block
([doc/specification.rst](doc/specification.rst), section 14). The core of
3,667 sites by 291 rows (1,760.16 x 1,099.98 um) is set by the south row of
macros at 1.6:1, so the die is 1,779.36 x 1,122.66 um, 1,997,616 um2 against
the goal of 2,000,000 um2, and the cells and macros fill 58.3% of the core at
placement in place of 46%. The tap store stands turned at the south-east
corner with its pins facing west, keeps 20 um clear at its pin edge and gets
three TopMetal1 VDD straps of its own over the supply stripes that the core's
straps miss. Every pin keeps its edge and its place in 1.3's order along that
edge, at positions of its own, so the chip places the new abstract. Global
routing of 1.3's layout was the baseline: the compact layout routes with no
overflow, using 22.7% of the tracks against 17.1%, and needed no change for
congestion; its power is 26.13 mW, as 1.3's. The release is a setting of the
same flow (`make REVISION=compact`, built in `build/compact`)
([runs/compact_outline.rst](runs/compact_outline.rst),
[runs/congestion.rst](runs/congestion.rst)).

Releases 1.2.1 and 1.4.1 mend the sweep timer of releases 1.2 and 1.4. In
every earlier release the 16-bit timer wraps, so a sweep that an estimate
stall holds for 65,536 cycles or more is recorded in SWEEP_MAX modulo 2^16.
In 1.2.1 and 1.4.1 it holds at 0xFFFF, and such a sweep reads 0xFFFF
([doc/interface.rst](doc/interface.rst), section 7.7). Releases 1.0 to 1.4
do not carry the mend and stay as released. The change is one line of the
sequencer, held as a patch in [eco/sweep_max/](eco/sweep_max/) with the two
testbench runs that fail without it (`sweep_hold` and `sweep_hold_last`), and
each layout is made from its base's routed database by an ECO that adds 51
(1.2.1) or 55 (1.4.1) gates, removes 45 and moves no released cell
([doc/specification.rst](doc/specification.rst), section 15,
[runs/eco_sweep_max.rst](runs/eco_sweep_max.rst)). Each takes its base's
place in the chip with the same abstract. The targets are `make GRADE=133
mend-final` and `make REVISION=compact mend-final`, built in `build/g133/mend`
and `build/compact/mend`. `make signoff` rebuilds and judges all seven
releases.

## Targets and results

Each figure names the run that made it. Run signoff-9 is `make -j4 THREADS=8
signoff` in a clean checkout of commit b315e8f: all five releases rebuilt to
their merged, filled GDS and hand-off views, all ten sign-off configurations
in both modes at every corner, and the project's own checks on all five
layouts. Run release-6 is `signoff run signoff/cir_tracker_compact.toml
--release` on the same build. Release 1.4's figures are those of run
record-1.4 at commit 9fa3719, which signoff-9 repeated; its density figures
come from signoff-9, on the GDS with the dense fill of Metal2 and Metal3, and
its limits are 1.1's with the goals of its outline and 1.3's power bound. Run
signoff-8 is `make -j4 signoff` in a clean checkout of commit ef96c0b, for
releases 1.0 to 1.3, and run release-5 passed 1.3's release bars on that
build. Release 1.3's figures are those of run record-1.3 at commit
5a0d944, which signoff-8 repeated on the same final DEF; its mutant runs at
seeds 1 and 2 ran on the patched RTL before layout, and its limits are 1.1's
with its own power goal. Release 1.2's figures are those of run signoff-7 at
8cc2921, release 1.1's those of signoff-6 at 0f1327c, and release 1.0's those
of signoff-4 at 62903a0; signoff-7 and signoff-8 repeated them on the same
final DEFs. The grade's limits are those of 1.1 but for its clocks (7.5 ns
and 15 ns) and port budgets (3.02, 3.76, 4.06 and 6.73 ns).

| Target | Limit | Release 1.4, 115 MHz compact | Release 1.3, 115 MHz low power | Release 1.2, 133 MHz | Release 1.1, 115 MHz | Release 1.0, 115 MHz |
| --- | --- | --- | --- | --- | --- | --- |
| Setup, both modes, every corner, routed | 0 | +1.233 ns (func, slow) | +1.114 ns (func, slow) | +0.141 ns (func, slow) | +1.164 ns (func, slow) | +1.164 ns (func, slow) |
| Hold, both modes, every corner, routed | 0 | +0.073 ns (func, fast) | +0.055 ns (func, fast) | +0.047 ns (func, fast) | +0.054 ns (func, fast) | +0.049 ns (func, fast) |
| Cells as placed, LANES = 32 | nearest 31,000 (ceiling 62,000) | 30,484 at placement, 32,167 routed without fill | 30,500 at placement, 32,261 routed without fill | 30,290 at placement, 31,906 routed without fill | 31,882 routed without fill | 29,875 at placement, 31,634 routed without fill |
| Cells at synthesis | none | 26,885 (1.3's netlist) | 26,885 | 26,682 | 26,379 | 26,306 |
| Die area | 2,526,455 um2 (goal set at RTL freeze); 2,000,000 um2 for 1.4 | 1,997,616 um2 (goal of 1.4: 2,000,000 um2) | 2,526,454 um2 | 2,526,454 um2 | 2,526,454 um2 | 2,526,454 um2 |
| Utilization, final | 46% planned (1.4: 58% placed) | 59.6% (58.3% placed, 58% planned) | 46.9% | 46.9% | 46.8% | 46.6% |
| Longest sweep (`FIGURE sweep_cycles`) | 872 cycles (design ceiling 843) | 837 | 837 | 837 | 837 | 837 |
| Update latency (`FIGURE update_latency`) | 8,800 cycles | 8,502 (73.9 us) | 8,502 (73.9 us) | 8,502 (63.8 us); 8,440 (63.3 us) at the own rate | 8,502 (73.9 us) | 8,502 |
| Missed updates in the sustained run | 0 | 0 | 0 | 0 | 0 | 0 (8 segments, 8 updates) |
| RTL coverage | 90% of lines and of branches | 100%, 99.1% | 100%, 99.1% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (seed 1) | 27 of 30, 19 of 20 (seed 1); 28 of 30, 18 of 20 (seed 2) | 26 of 30, 19 of 20 (seed 1) | 26 of 30, 19 of 20 (seed 1) | 26 of 30, 19 of 20 (seed 1) |
| Static IR drop, fed at the chip grid | 3% per rail | 0.052% VDD, 0.052% VSS (1.4's own feed points) | 0.085% VDD, 0.060% VSS | 0.088% VDD, 0.058% VSS | 0.076% VDD, 0.081% VSS | 0.077% VDD, 0.081% VSS |
| DRC (main and extra rules), LVS | clean | clean | clean | clean | clean | clean |
| Density rules of the kit | every layer the block owns | Activ 38.0%, Metal1 to Metal5 38.4 to 46.0%, TopMetal1 43.2%; TopMetal2 0% (the chip's), run density-1.4, with dense fill on Metal2 and Metal3 | Activ 36.3%, Metal1 to Metal5 41.2 to 49.0%, TopMetal1 43.2%; TopMetal2 0% (the chip's), run record-1.3 | Activ 36.3%, Metal1 to Metal5 41.7 to 49.8%, TopMetal1 43.5%; TopMetal2 0% (the chip's), run record-1.2 | Activ 36.3%, Metal1 to Metal5 41.2 to 49.4%, TopMetal1 43.5%; TopMetal2 0% (the chip's) | Activ 36.2%, Metal1 to Metal5 41.2 to 49.8%, TopMetal1 43.5%; TopMetal2 0% (the chip's) |
| Router violations, antenna | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Power (typical corner, locked workload) | 26.5 mW for 1.3 and 1.4 (their own goal), none for the others | 26.13 mW (goal of 1.4: 26.5 mW) | 26.13 mW (goal of 1.3: 26.5 mW) | 34.16 mW locked workload (upper bound), 31.22 mW at the own rate | 29.4 mW | 29.4 mW |
| Footprint against 1.1 (ports, pins, pin order, outline) | unchanged; for 1.4 the pin order of 1.3 | pin order along every edge and pass-through order of 1.3; outline and pin positions its own | unchanged | unchanged | n/a | n/a |
| ECO: released logic cells moved | 0 (goal of 1.1) | n/a | n/a | n/a | 0 | n/a |
| ECO: cells added | 390 (goal of 1.1, planned 386) | n/a | n/a | n/a | 386 | n/a |
| ECO: nets rerouted | 850 (goal of 1.1, 749 planned and neighbours) | n/a | n/a | n/a | 827 | n/a |
| View check, model port slack against sign-off's | 1.0, 1.1: 0.087 ns both ways; 1.2: 0.087 ns below, 0.045 ns above | passed (0.087 ns below, 0.055 ns above) | passed (0.087 ns below, 0.055 ns above) | passed | passed | passed in signoff-6, on views rebuilt from sign-off's extraction |

Releases 1.2.1 and 1.4.1 are held to the limits of their bases, and to
goals of their own on the ECO. Their figures come from run signoff-10 and
from their sustained runs (sustained-1.2.1-1, sustained-1.4.1-1), beside
those of their bases.

| Target | Limit | Release 1.4.1 (1.4) | Release 1.2.1 (1.2) |
| --- | --- | --- | --- |
| Setup, both modes, every corner, routed | 0 | +1.233 ns (func, slow) (+1.233) | +0.141 ns (func, slow) (+0.141) |
| Hold, both modes, every corner, routed | 0 | +0.073 ns (func, fast) (+0.073) | +0.047 ns (func, fast) (+0.047) |
| Cells as placed, routed without fill | nearest 31,000 (ceiling 62,000) | 32,177 (32,167) | 31,912 (31,906) |
| Cells at synthesis of the patched RTL, sign-off's count | none | 27,008 (26,878) | 26,737 (26,675) |
| Longest sweep, update latency, missed updates | 872, 8,800, 0 | 837, 8,502, 0 (the same) | 837, 8,502 (63.8 us), 0 (the same) |
| RTL coverage, lines and branches | 90% | 100%, 99.1% (100%, 99.1%) | 100%, 99.0% (the same) |
| Mutants caught, seed 1 | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (27 of 30, 19 of 20) | 26 of 30, 19 of 20 (the same) |
| Static IR drop, fed at the chip grid | 3% per rail | 0.052% VDD, 0.052% VSS (the same) | 0.088% VDD, 0.058% VSS (the same) |
| Power, typical corner, locked workload | 26.5 mW for 1.4.1, none for 1.2.1 | 26.13 mW (26.13) | 34.18 mW (34.16), 31.24 mW at the own rate (31.22) |
| DRC (main and extra rules), LVS, router violations, antenna | clean, 0 | clean, 0 | clean, 0 |
| Density rules of the kit | every layer the block owns | Activ 38.0%, Metal1 to Metal5 38.4 to 46.0%, TopMetal1 43.2%; TopMetal2 0% (the chip's), with the dense fill of Metal2 and Metal3 | Activ 36.3%, Metal1 to Metal5 41.6 to 49.6%, TopMetal1 43.3%; TopMetal2 0% (the chip's) |
| Released cells moved or resized | 0 | 0 | 0 |
| Cells added, released gates removed | 59 added for 1.4.1, 55 for 1.2.1 | 55, 45 | 51, 45 |
| Nets rerouted | 245 for 1.4.1, 250 for 1.2.1 | 148 | 136 |
| Footprint against the base (ports, pins, pin order, outline, placement but for the removed gates) | unchanged | unchanged | unchanged |
| View check, model port slack against sign-off's | the base's bounds | passed | passed |

The grade's sustained figures come from run sustained-133-1
([runs/sustained_run_133.rst](runs/sustained_run_133.rst)): the locked
workload streams at 10.69 cycles a symbol, 16% faster than the ATSC rate at
133 MHz, so its latency and power are upper bounds, and the own-rate run at
12.39 cycles a symbol gives the figures that the equalizer sees. The own-rate
run belongs to the grade's second bench, which sign-off runs in its coverage
and mutants checks and not at a release. With the metal fill counted as
grounded metal (its upper bound), the grade keeps +0.185 ns setup and
+0.040 ns hold ([runs/grade_133.rst](runs/grade_133.rst), section 6).

Release 1.1's ECO added 386 cells (292 from the cone patch with 30 flip-flops,
4 clock leaf, 5 scan enable, 3 reset, 9 slew and 73 hold buffers), removed 138
released gates, resized and moved none, and rerouted 827 nets. The
`aclk` scan chain grew from 70 to 97 flip-flops and one `clk` chain from 654
to 657. The supply nets' special wiring is identical to 1.0's.

The runs are recorded in [runs/](runs/index.rst): the ECO of releases 1.2.1
and 1.4.1 in [runs/eco_sweep_max.rst](runs/eco_sweep_max.rst) with their
sustained runs in [runs/sustained_run_1.2.1.rst](runs/sustained_run_1.2.1.rst)
and [runs/sustained_run_1.4.1.rst](runs/sustained_run_1.4.1.rst), release 1.4's compact
outline in [runs/compact_outline.rst](runs/compact_outline.rst) with its
congestion against 1.3 in [runs/congestion.rst](runs/congestion.rst), its
paths in [runs/post_route_paths_compact.rst](runs/post_route_paths_compact.rst)
and its sustained run in
[runs/sustained_run_compact.rst](runs/sustained_run_compact.rst), release 1.3's power
recovery in [runs/power_recovery.rst](runs/power_recovery.rst) with its paths
in [runs/post_route_paths_lp.rst](runs/post_route_paths_lp.rst) and its
sustained run in [runs/sustained_run_lp.rst](runs/sustained_run_lp.rst), the
133 MHz grade in
[runs/grade_133.rst](runs/grade_133.rst) with its paths in
[runs/post_route_paths_133.rst](runs/post_route_paths_133.rst), the ECO in
[runs/eco_latency_alarm.rst](runs/eco_latency_alarm.rst), the releases with
excerpts of the sign-off reports in [runs/release.rst](runs/release.rst), the
clock gating in [runs/clock_gating.rst](runs/clock_gating.rst), the scan enable
tree in [runs/scan_enable.rst](runs/scan_enable.rst), the IR drop at the chip
grid in [runs/ir_drop.rst](runs/ir_drop.rst), the fill in
[runs/density_fill.rst](runs/density_fill.rst), the sustained run in
[runs/sustained_run.rst](runs/sustained_run.rst) and the worst post-route
paths of 1.0 in [runs/post_route_paths.rst](runs/post_route_paths.rst). The
sign-off figures of all fourteen configurations are recorded in
[runs/signoff.csv](runs/signoff.csv).

## Status

All seven releases are signed off. In run signoff-10 the main configurations
of releases 1.2.1 and 1.4.1 ended with SIGNOFF PASS (31 checks each, the
frozen comparison with the base's layout and the ECO's goals among them),
their density configurations with SIGNOFF OPEN on their one pending row, and
every project check of both releases passed on their layouts. Runs release-7
and release-8 passed the release bars for 1.2.1 and 1.4.1. Run signoff-10
read a build that started empty, with the bases rebuilt by their own scripts,
but it was not one `make signoff` call in a clean checkout
([runs/release.rst](runs/release.rst), section 10). Releases 1.0 to 1.4 were
not signed off again for it, since their files did not change.

In run signoff-9 the main configuration of each release ended with SIGNOFF
PASS (31 checks for 1.0 and for 1.4; 32 for 1.1, the frozen comparison with
1.0 among them; 32 each for the grade and for 1.3, the frozen comparison with
1.1's footprint among them), each density configuration with SIGNOFF OPEN on
its one pending row, and every project check of `make signoff` passed on all
five layouts. Run release-6 passed the release bars for 1.4, and runs
release-5, release-4, release-3 and release-1 did for 1.3, 1.2, 1.1 and 1.0.
Release 1.4 meets its die area goal at the first outline tried, so no pending
row stands for it.

Each release's density configuration (`signoff/cir_tracker_density.toml`,
`signoff/cir_tracker_eco_density.toml`, `signoff/cir_tracker_133_density.toml`,
`signoff/cir_tracker_lp_density.toml`, `signoff/cir_tracker_compact_density.toml`,
`signoff/cir_tracker_133_mend_density.toml`,
`signoff/cir_tracker_compact_mend_density.toml`)
runs the same checks with the kit's density rules added. Its one open item,
listed in `signoff/pending`, is the global density of TopMetal2 (rule TM2.c,
0% against 25%), because TopMetal2 belongs to the chip's grid and the block
draws nothing on it.

The RTL was frozen at commit 41e9f9f (declared in 6973e00). It changed once
before release 1.0, release 1.1 changes it by patch, release 1.2 builds the
1.1 RTL unchanged, release 1.3 adds a patch of its own over 1.1's, release
1.4 builds the 1.3 RTL unchanged, and releases 1.2.1 and 1.4.1 add one patch
over the 1.1 and 1.3 RTL.

| Commit | Change | Reason |
|---|---|---|
| eed86ee | Every register bank that holds under an enable loads through `clock_gate`, 69 gates in place of 34; the wrapper holds its gate open while its domain is in reset | The requirements ask for clock gating throughout ([runs/clock_gating.rst](runs/clock_gating.rst)); design review section 4 |
| 8ff243f | `eco/rtl.patch`: LATENCY_LIMIT and STATUS.LATE with the latency carry, applied to a copy | Release 1.1 change request; design review section 5 (R19 to R29) |
| 46c94cd | `lp/rtl.patch` over 1.1's: tree inputs held in gradient sweeps, quadrant sums, error broadcast and read data registers gated, 24 gates and 23 flip-flops | Release 1.3 power recovery; design review section 7 (R36 to R45) |
| fda8049 | `eco/sweep_max/rtl.patch` over the 1.1 and 1.3 RTL: the sweep timer holds at 0xFFFF | Releases 1.2.1 and 1.4.1; design review section 9 (R53) |

Not covered by the sign-off, or open:

- The fill is drawn into the GDS only, so neither extraction nor the router's
  check sees it, and the sign-off timing has no fill capacitance. Its effect
  on the grade was measured once with the fill as grounded metal (an upper
  bound); the floating fill itself was not measured.
- The IR drop feed points are ideal. The chip's TopMetal2 straps and vias are
  not modelled, and the drop is static at the typical corner only.
- The hand-off SPEFs come from the router's extraction with sign-off's rules,
  cut resistances and RC corners. Their total resistance is within 0.4% of
  sign-off's and their capacitance about 3% higher, and the view check holds
  the models' port slacks to sign-off's within 0.087 ns both ways for 1.0 and
  1.1, and within 0.087 ns below and 0.045 ns above for the grade
  ([doc/integration.rst](doc/integration.rst), section 2.4).
- The `aclk` tree is matched to `clk` at the slow corner only, and hold is
  thin at the fast corner (+0.047 ns in 1.2, +0.054 ns in 1.1, +0.049 ns in
  1.0).
- The rtl check settles 2 (1.0, 1.1), 10 (1.2) and 12 (1.3) of about 15,500
  compare points (`u_tree.root_sum` bits) by 20,000 random cycles, not by
  proof. `make equiv`, `make eco-equiv`, `make GRADE=133 equiv` and `make
  REVISION=lp equiv` prove the final netlists.
- Five mutants survive at seed 1 in all releases, with no effect at the ports
  that the specification defines ([runs/mutants.rst](runs/mutants.rst)); the
  bar is met with no margin (26 of 30). No mutant in the logic of 1.1
  survived at seed 1. The grade's second bench catches the one that the 1.1
  bench left alive at seed 3 (a second LATENCY_MAX clear with no write
  between), but that bench does not count at a release.
- The SRAM model has no timing arc between the two ports of E0 and E1, so the
  grade's read clock ahead of its write clock is not timed against a write of
  the same word; the RTL never reads and writes one word in one cycle.
- A shared `aclk` and `clk` edge shows its documented outcome in the
  testbench only with both clocks driven at one time, because the RTL has no
  clock-to-output delay. Run `latency_collide` does that, and
  `latency_collide_trail` checks the same probes with `aclk` 0.3 ns late; the
  released runs keep the 0.3 ns delay throughout.
- Test mode raised while a segment runs has no defined outcome, and the
  specification requires the tracker to be idle then.
- Verilator warns that five capture arrays are written from blocks on
  different gated clocks. Each element has one writer, and the simulators and
  equivalence agree.
- Release 1.3's assertions (`lp/power_assertions.sv`) act in the bench and
  coverage runs, not in the mutant check, which reads the RTL without them;
  a gate held open there changes no port. Each assertion was seen to fail on a
  faulted copy of the RTL, and no mutant drawn in the new logic survived at
  seeds 1 and 2 ([runs/power_recovery.rst](runs/power_recovery.rst)). No
  single assertion ties a lane group's hold flag to the root's load, because
  sign-off's RTL readers cannot attach one; two local checks and the bench's
  estimates stand in.
- Release 1.3's power is that of the locked workload; glitches are not
  counted by sign-off. Downsizing on paths with margin was tried and dropped,
  because it saved nothing measurable. Its clock insertion delay is about
  0.19 ns longer than 1.1's at the slow corner, which its timing models carry.
- Three of the 23 flip-flops that release 1.3 adds copy existing ones
  (`e1_rd_done`, `d0_rd_done`, `d1_rd_done`), which synthesis keeps apart.
- Release 1.4's fill is drawn at the kit's least spacing (0.42 um) on Metal2
  and Metal3, because the fill at 0.6 um left both at 34.7% against the kit's
  global minimum of 35% in the smaller die. With the fill counted as grounded
  metal, 1.4 keeps +1.222 ns setup and +0.059 ns hold
  ([runs/compact_outline.rst](runs/compact_outline.rst)).
- The island at the east edge, the other place planned for 1.4's tap store,
  was judged at placement and global routing only, and was not routed. The
  first compact layout was routed before its global route was judged against
  1.3's; the judgement changed nothing.
- Release 1.4's flip-flops draw 0.17 mW more than 1.3's and its clock network
  0.13 mW less, for the same total; the rise was not analyzed.
- Release 1.4's view check keeps 1.3's bounds (0.087 ns below and 0.055 ns
  above), which its views meet with 0.041 ns below and 0.023 ns above.
- In releases 1.2.1 and 1.4.1 the design's bench holds the two sweep hold
  runs in place of the LATENCY_LIMIT collision runs, because sign-off allows
  twelve runs there. The collision runs move to a second bench, which counts
  for coverage and mutants but runs neither on the netlists nor at a release.
  The design's twelve runs take 42 s (1.2.1) and 46 s (1.4.1) in sign-off's
  simulator, over the 40 s that sign-off advises.
- The ECO's repair of 1.2.1 times the new gates with the hand-off
  extraction, which read the new timer path about 0.3 ns worse than sign-off
  there, and the router's own extraction about 0.18 ns better. The fill
  effect was not measured again on the ECO layouts; the repair kept the ECO's
  paths above each base's measured effect.
- A stall that begins at the first beat of the last tap group holds no
  sweep, because those beats leave during the flush, so `sweep_hold_last`
  begins its stall after the beats of tap group 2
  ([runs/eco_sweep_max.rst](runs/eco_sweep_max.rst), section 1).

## Using the repository

The test command, which CI runs, checks all seven releases. Release 1.4's
RTL, testbench and design description are 1.3's, so the fourth line serves
both, and the last two lines check releases 1.2.1 and 1.4.1:

    signoff run signoff/cir_tracker.toml --only lock,design,bench,mutants,coverage
    make eco-source && signoff run signoff/cir_tracker_eco.toml --only lock,design,bench,mutants,coverage
    make grade-bench && signoff run signoff/cir_tracker_133.toml --only lock,design,bench,coverage
    make lp-source grade-bench && signoff run signoff/cir_tracker_lp.toml --only lock,design,bench,mutants --out build/signoff/cir_tracker_lp_bench
    make GRADE=133 mend-source && signoff run signoff/cir_tracker_133_mend.toml --only lock,design,bench
    make REVISION=compact mend-source && signoff run signoff/cir_tracker_compact_mend.toml --only lock,design,bench,mutants,coverage

The flow's targets build the 115 MHz grade by default, the 133 MHz grade
with `GRADE=133` (for example `make GRADE=133 place`) in `build/g133`,
release 1.3 with `REVISION=lp` in `build/lp`, and release 1.4 with
`REVISION=compact` in `build/compact`. The `mend-` targets build release
1.2.1 with `GRADE=133` and release 1.4.1 with `REVISION=compact`, in the
folder `mend` of the base's build folder.

The `signoff` command is the project's sign-off and a tool the project needs;
only SIGNOFF PASS from a whole run is signed off. Synthesis, layout,
simulation and equivalence run through the tools listed in
[tools/README.rst](tools/README.rst), with the versions in use.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at `LANES` (default 32) |
| `make place` | Floorplan, scan swap, power grid, placement, scan stitching and the scan_en tree |
| `make early` | Early sign-off of the constraints on the placed layout |
| `make check-floorplan` | Holds the placed layout to the floorplan and scan targets |
| `make check-flow-fails` | Runs the flow of the build that `GRADE` and `REVISION` select on planted faults, which it must stop on |
| `make gating-report` | Flip-flops behind clock gates, by unit, on the placed layout |
| `make fourstate`, `make eco-fourstate` | Four-state runs of each release: no control output unknown after reset, and the review run with unwritten memory words unknown |
| `make cts route eco final` | Clock trees, routing with antenna repair, routed repair and the final views of 1.0 |
| `make gds` | Merges the 1.0 layout with the cells' and SRAMs' GDS and adds the fill |
| `make equiv` | Proves the 1.0 final scan netlist equal to the RTL |
| `make eco-source` | Copies the RTL, bench and cases and applies the patches in eco/ |
| `make eco-synth`, `make eco-equiv-synth` | Synthesizes the patched RTL and proves the netlist |
| `make eco-patch`, `make eco-patch-check` | Writes the cone patch for the 1.0 database and checks it on that database |
| `make eco-place eco-route eco-final eco-gds` | The ECO's placement with its buffers and chains, incremental routing, final views and filled GDS |
| `make eco-equiv` | Proves the 1.1 final scan netlist equal to the patched RTL |
| `make eco-frozen`, `make eco-frozen-check` | Writes and checks the frozen table of the ECO's sign-off |
| `make check-scan`, `make scan-shift` | Traces the scan chains and the scan_en tree, and shifts a pattern through every chain (`SCAN_DEF`, `SCAN_NETLIST` name the layout) |
| `make power-sources` | Writes the IR drop feed points at the chip grid from the final DEF (with `REVISION=compact`, release 1.4's own fragment) |
| `make handoff` | Extracts each release with sign-off's rules and builds its hand-off views with a manifest (`handoff-1.0`, `handoff-1.1`) |
| `make views-1.0`, `make views-1.1` | Copies the built LEF and Liberty views into views/ |
| `make check-views-1.0`, `make check-views-1.1` | Holds each release's views to its layout and to sign-off's port slacks |
| `make pin-table` | Writes the pass-through pin table of the integration notes from the LEF |
| `make paths` | Writes the post-route report of the reduction tree, the reads and the broadcast (with `GRADE=133`, every group of the grade; with `REVISION=lp`, those, the tree of 1.1 and the enables of release 1.3's gates) |
| `make GRADE=133 groups`, `make REVISION=lp groups` | Worst setup and hold slack of every path group on a placed or clock-tree database (`GROUPS_DB`) |
| `make GRADE=133 fill-effect`, `make REVISION=lp fill-effect` | Extracts and times the layout with and without its metal fill |
| `make grade-bench` | Copies the 1.1 bench and cases and adds the grade's own runs from grade133/cases.patch |
| `make sustained`, `make sustained-133` | Writes the sustained-run record of 1.0, and of the grade for both workloads, from sign-off's bench and power runs |
| `make handoff-1.2 views-1.2 check-views-1.2` | The grade's hand-off views, their copy into views/1.2 and their check (with `GRADE=133`) |
| `make lp-source` | Copies the 1.1 sources and applies lp/rtl.patch for release 1.3 |
| `make REVISION=lp lp-fourstate` | Four-state runs of the 1.3 RTL |
| `make handoff-1.3 views-1.3 check-views-1.3` | The hand-off views of release 1.3, their copy into views/1.3 and their check |
| `make handoff-1.4 views-1.4 check-views-1.4` | The same for release 1.4, in views/1.4 |
| `make REVISION=compact pin-order-check`, `pin-positions` | Holds 1.4's built abstract to 1.3's pin order along every edge, and writes its pin positions by edge (doc/pin_positions_compact.rst) |
| `make congestion`, `make congestion-picture` | Global routing of the clock-tree layout with usage by layer, overflow, wire length, slack, hot spots and the map (`REVISION=lp` gives 1.3's baseline) |
| `make REVISION=compact macro-reach` | Paths, wires and crowding at the tap store's pins on the placed layout |
| `make REVISION=compact sustained`, `paths`, `fill-effect` | Release 1.4's sustained-run record, post-route paths and fill effect |
| `make REVISION=lp sustained` | Writes the sustained-run record of 1.3 (with `SUSTAINED_BEFORE`, beside another run) |
| `make workload-vcd`, `make power-estimate` | Dumps the ports of the workload run and estimates the power of a placed or clock-tree database (`ESTIMATE_DB`) |
| `python3 flow/power_profile.py` | Groups sign-off's power of a final netlist by unit, class and clock branch |
| `make mend-source`, `mend-synth`, `mend-equiv-synth` | Copies the base's sources with the patches in eco/sweep_max, synthesizes them and proves the netlist (with `GRADE=133` for 1.2.1, `REVISION=compact` for 1.4.1) |
| `make mend-patch`, `mend-patch-check`, `mend-patch-check-fails`, `mend-patch-equiv` | Writes the cone patch for the base's final database, checks it there with and without planted faults, and proves the patched database |
| `make mend-place mend-route mend-repair mend-final mend-gds` | The ECO's placement, incremental routing, repair of its own gates, final views and filled GDS |
| `make mend-equiv`, `mend-frozen-check`, `mend-fourstate`, `mend-sustained` | Proves the final netlist, checks the frozen table, runs the four-state runs of the patched RTL and writes the sustained-run record |
| `make handoff-1.2.1 views-1.2.1 check-views-1.2.1` | The views of release 1.2.1, their copy into views/1.2.1 and their check (`1.4.1` likewise) |
| `make signoff` | Rebuilds releases 1.0 to 1.4, 1.2.1 and 1.4.1 to GDS and views, runs their fourteen sign-off configurations and the project's own checks on each layout (`RELEASES`, for example `RELEASES=1.4`, selects releases, and `SIGNOFF_SLOTS` bounds the runs at once) |
| `python3 model/gen_cases.py` | Regenerates the 1.0 test cases in tests/cases from the reference model |
| `python3 model/cases_patch.py` | Regenerates eco/cases.patch from the model at release 1.1 (`--release 1.2`: grade133/cases.patch, `--release 1.4.1`: eco/sweep_max/cases.patch) |

`build/` holds every result and is never committed. `.ci/run` makes the
patched sources once and then runs three jobs side by side. The first runs the
test command of all seven releases. The second runs the four-state runs, the
flow through placement with its gates, the early sign-off, the gated-share
report and the floorplan check, then the 1.0 layout to its final views and
filled GDS, equivalence of the final netlist, the scan check, the scan shift
simulation, the scan enable report, and the feed-point and pin-table
comparisons. The third runs for release 1.1 the four-state runs and the
synthesis proof, for the 133 MHz grade and releases 1.3 and 1.4 their
synthesis, placement with the flow's gates, floorplan check, early sign-off
and the proof of the placed netlist, with the four-state runs of the 1.3 RTL
and its mutant check at seed 2, and for releases 1.2.1 and 1.4.1 the
synthesis of the patched RTL and its proof. The 1.1 cone patch check and its
proof, the frozen table check and the ECO's placement follow. The flow's
gates, the floorplan check, the scan check, the scan shift simulation, the
feed-point generator, the cone patch check and the frozen table check are
each also run on planted faults and must catch them. The flow's gates and the
floorplan check meet theirs on the layouts of both 1.0 and 1.4. `.ci/run`
passed 58 steps in 27 minutes 49 seconds in a fresh clone of commit e50319f
with an empty HOME and `THREADS=4` on this machine, while a sign-off run of
eight threads shared its processors; it had passed 52 steps in 13 minutes 23 seconds at
commit b315e8f beside other runs, before the six steps of releases 1.2.1
and 1.4.1 were added.
It leaves to `make signoff` the routing, GDS, views and their check, the feed
points, the pin table or pin order, the scan check and the scan shift of
releases 1.2 to 1.4 on their final layouts, the ECO layouts of 1.2.1 and
1.4.1 with their cone patches, frozen tables and proofs, their coverage where
CI does not run it, and their whole sign-off runs with their goals and
footprint comparisons.

## Memory and time of make signoff

The whole sign-off run is not part of CI. A sign-off run needs the most memory
in its DRC, which checks one piece of the layout a thread beside the run's own
process. Run memory-1 ran release 1.3's two configurations one after the other
at `-j 4` with no other step of the flow beside them, then the GDS merge and
fill of the same layout, and sampled the proportional set size and swap of
each step's processes every 3 s (`scripts/peak_memory.py`). Its figures are
the following.

| Step | Peak memory | Time |
|---|---|---|
| Main sign-off run, `-j 4` | 10.65 GiB | 40.8 min |
| Density sign-off run, `-j 4` | 10.19 GiB | 39.2 min |
| GDS merge and fill | 0.37 GiB | 2.8 min |
| Routing stage (the router's own figure in its log) | 1.5 GB | |

`make signoff` counts a run at 5 GiB and 1.5 GiB a thread (`THREADS`), and
keeps 8 GiB for the system and four layout steps beside the runs. At most
`SIGNOFF_SLOTS` runs go side by side whatever `-j` is given, each holding a
slot file in build/signoff/slots while it runs. On a 48 GB machine without
swap that allows three runs at `THREADS=4` and two at the default eight
threads.

Run signoff-9, `make -j4 THREADS=8 signoff` for all five releases in a clean
checkout on this 48 GB machine with no swap, took 165 minutes: the five
layouts, then the ten runs two at a time, then the project's checks. The
processes under `make` peaked at 22.9 GiB, and the machine's used memory rose
by 23.1 GiB at most, with the release run of 1.4 holding one of the two slots
for about half an hour. Run signoff-8 (four releases, four runs of eight
threads at once, no bound) had needed a swap file. `make RECORD=1 signoff`
also writes runs/signoff.csv.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
