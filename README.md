# Modburyn-CIR

`cir_tracker` is the data-aided channel impulse response tracker of an ATSC
8-VSB mobile demodulator, hardened flat in IHP SG13G2 at a 115 MHz core clock.
It buffers each 832-symbol segment of samples and tentative decisions, runs a
block LMS over 160 taps with 32 lanes, and sends the updated estimate to the
equalizer once a segment. The block has seven SRAM macros and about 31,000
standard cells as placed, and a 72-bit pass-through bus crosses it from west
to east.

**Release 1.0**, tagged `v1.0`. The release runs are recorded in
[runs/release.rst](runs/release.rst): signoff-4 and release-1 at commit
62903a0, repeated as signoff-5 and release-2 at commit bb87578, whose build
inputs are the same.

![Routed layout](doc/images/routed.png)

The picture shows the routed block (run signoff-4): decision, error and sample
memories in two rows along the north and south edges, the tap store in the
south-east corner, the lanes and tree in the centre band and the
pass-through corridor at mid-height. The placed layout is in
[doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names the run that made it. Run signoff-4 is `make -j2 signoff`
in a clean checkout of commit 62903a0: both sign-off configurations, whole runs in
both modes at every corner on the routed layout and its merged, filled GDS,
and the project's own checks. Run release-1 is `signoff run
signoff/cir_tracker.toml --release` on the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, every corner, routed | 0 | +1.164 ns (func, slow) | signoff-4 |
| Hold, both modes, every corner, routed | 0 | +0.049 ns (func, fast) | signoff-4 |
| Cells as placed, LANES = 32 | nearest 31,000 (ceiling 62,000) | 29,875 at placement, 31,634 routed without fill | gating-place, signoff-4 |
| Utilization | 46% at the outline's derivation | 45.6% placed, 46.6% routed | gating-place, signoff-4 |
| Die area | 2,526,455 um2 (goal set at RTL freeze) | 2,526,454 um2 | signoff-4 |
| Longest sweep (`FIGURE sweep_cycles`) | 872 cycles (design ceiling 843) | 837 | signoff-4 |
| Update latency (`FIGURE update_latency`) | 8,800 cycles | 8,502 | signoff-4 |
| Missed updates in the sustained run | 0 | 0 (8 segments, 8 updates) | signoff-4 |
| RTL coverage | 90% of lines and of branches | 100%, 99.0% | signoff-4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff-4 (seed 1) |
| Clock skew, port registers, clock-pin slew | 0.5 ns at port registers, 150 ps | 0.085 ns, 0.031 ns, 64 ps | signoff-4 |
| Static IR drop, fed at the chip grid | 3% per rail | 0.077% VDD, 0.081% VSS | signoff-4 |
| DRC (main and extra rules), LVS | clean | clean | signoff-4 |
| Density rules of the kit | every layer the block owns | Activ 36.2%, Metal1 to Metal5 41.2 to 49.8%, TopMetal1 43.5%; TopMetal2 0% (the chip's) | signoff-4 |
| Router violations, antenna | 0 | 0, 0 | signoff-4 |
| Power (workload, typical corner) | none | 29.4 mW | signoff-4 |
| Flip-flops behind a clock gate | gating throughout | 3,475 of 4,651 (74.7%), 69 gates | gating-place |

The runs are recorded in [runs/](runs/index.rst): the clock gating in
[runs/clock_gating.rst](runs/clock_gating.rst), the scan enable tree in
[runs/scan_enable.rst](runs/scan_enable.rst), the IR drop at the chip grid in
[runs/ir_drop.rst](runs/ir_drop.rst), the fill in
[runs/density_fill.rst](runs/density_fill.rst), the sustained run with every
sweep and segment in [runs/sustained_run.rst](runs/sustained_run.rst) and the
worst reduction-tree and broadcast paths after routing, with their cell and
wire delay, in [runs/post_route_paths.rst](runs/post_route_paths.rst). The
sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv). Short
excerpts of the sign-off reports are in [runs/release.rst](runs/release.rst).

## Status

The block is signed off. Run signoff-4 ended with SIGNOFF PASS for the main
configuration (31 checks passed, the lock with the outline goal, the rebuilt
views and the record among them; frozen, levels and faults had nothing to
judge), with SIGNOFF OPEN for the density configuration on its one pending
row, and with every project check of `make signoff` passing. Run release-1
passed the release bars.

The second configuration, `signoff/cir_tracker_density.toml`, runs the same
checks with the kit's density rules added. Its one open item, listed in
`signoff/pending`, is the global density of TopMetal2 (rule TM2.c, 0% against
25%), because TopMetal2 belongs to the chip's grid and the block draws nothing
on it.

The RTL was frozen at commit 41e9f9f (declared in 6973e00). It has changed
once since, for the following reason.

| Commit | Change | Reason |
|---|---|---|
| eed86ee | Every register bank that holds under an enable loads through `clock_gate`, 69 gates in place of 34; the wrapper holds its gate open while its domain is in reset | The requirements ask for clock gating throughout, and the sequencer, update unit, register file, tree output banks and most of capture were not gated ([runs/clock_gating.rst](runs/clock_gating.rst)); reviewed as design review section 4 |

Not covered by the sign-off, or open:

- The fill is drawn into the GDS only, so neither extraction nor the router's
  check sees it, and the sign-off timing has no fill capacitance. The fill
  keeps 0.6 um from the wires of Metal2 to Metal5.
- The IR drop feed points are ideal. The chip's TopMetal2 straps and vias are
  not modelled, and the drop is static at the typical corner only.
- The timing models and the SPEF rest on the final stage's extraction, whose
  per-net resistance is about a sixth of sign-off's, and the kit's
  extraction rules hold one corner, so one SPEF serves both corners. The
  models' output slacks are within 0.04 ns of sign-off's, and their input
  slacks read up to 0.12 ns higher ([doc/integration.rst](doc/integration.rst),
  section 2.4).
- The `aclk` tree is matched to `clk` at the slow corner only, and hold is
  thin at the fast corner (+0.049 ns at the output `axi_rdata[22]`, +0.062 ns
  from `pt_in[18]` into the pass-through's first stage).
- The rtl check settles 2 of 15,436 compare points (`u_tree.root_sum` bits)
  by 20,000 random cycles, not by proof. `make equiv` proves the final netlist.
- Five mutants survive, with no effect at the ports that the specification
  defines ([runs/mutants.rst](runs/mutants.rst)); the bar is met with no
  margin at seed 1 (26 of 30).
- Test mode raised while a segment runs has no defined outcome, and the
  specification requires the tracker to be idle then.
- Verilator warns that five capture arrays are written from blocks on
  different gated clocks. Each element has one writer, and the simulators and
  equivalence agree.

## Using the repository

The test command, which CI runs, is

    signoff run signoff/cir_tracker.toml --only lock,design,bench,mutants,coverage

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
| `make check-flow-fails` | Runs the flow on planted faults, which it must stop on |
| `make gating-report` | Flip-flops behind clock gates, by unit, on the placed layout |
| `make fourstate` | Four-state runs: no control output unknown after reset, and the review run with unwritten memory words unknown |
| `make cts route eco final` | Clock trees, routing with antenna repair, routed repair and the final views |
| `make gds` | Merges the final layout with the cells' and SRAMs' GDS and adds the fill |
| `make equiv` | Proves the final scan netlist equal to the RTL |
| `make check-scan` | Traces the eight scan chains and the scan enable tree, with its depth, on the final layout |
| `make scan-shift` | Shifts a pattern through every chain of the final netlist in the simulator |
| `make scan-enable-report` | Depth, arrival and slew of the scan_en tree in mode shift |
| `make power-sources` | Writes the IR drop feed points at the chip grid from the final DEF |
| `make handoff` | Builds the hand-off views into build/handoff with a manifest |
| `make views` | Copies the built LEF and Liberty views into views/ |
| `make check-views` | Holds the views to the final layout and to sign-off's port slacks |
| `make pin-table` | Writes the pass-through pin table of the integration notes from the LEF |
| `make paths` | Writes the post-route report of the reduction tree, the reads and the broadcast |
| `make sustained` | Writes the sustained-run record from sign-off's bench and power runs |
| `make signoff` | Rebuilds the level to GDS and views, runs both sign-off configurations and the project's own checks |
| `python3 model/gen_cases.py` | Regenerates the test cases in tests/cases from the reference model |
| `scripts/lanes_sweep.sh` | Cell counts of synthesis and placement for LANES 24 to 40 |

`build/` holds every result and is never committed. `.ci/run` runs the test
command, the four-state runs, the flow through placement with its gates, the
early sign-off, the gated-share report and the floorplan check, then the
layout to its final views and the filled GDS, equivalence of the final
netlist, the scan check, the scan shift simulation, the scan enable report,
and the feed-point and pin-table comparisons. The flow's gates, the floorplan
check, the scan check, the scan shift simulation and the feed-point generator
are each also run on planted faults (`make check-flow-fails`, `make
check-floorplan-fails`, `make check-scan-fails`, `make scan-shift-fails`,
`make power-sources-fails`) and must catch them. CI takes about 10
minutes. The whole sign-off run is not part of CI: `make signoff` takes
about 38 minutes on eight threads with `-j2`, most of it in DRC, and
`make RECORD=1 signoff` also writes runs/signoff.csv. `make signoff` runs
the view check after the sign-off runs. The path report and the sustained
record are written from a sign-off run's output, and their planted faults
and those of the view check (`make check-views-fails`, `make paths-fails`,
`make sustained-fails`) were run in the release checkout
([runs/release.rst](runs/release.rst)).

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
