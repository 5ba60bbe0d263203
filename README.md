# Modburyn-CIR

`cir_tracker` is the data-aided channel impulse response tracker of an ATSC
8-VSB mobile demodulator, hardened flat in IHP SG13G2 at a 115 MHz core clock.
It buffers each 832-symbol segment of samples and tentative decisions, runs a
block LMS over 160 taps with 32 lanes, and sends the updated estimate to the
equalizer once a segment. The block has seven SRAM macros and about 31,000
standard cells as placed, and a 72-bit pass-through bus crosses it from west
to east.

![Routed layout](doc/images/routed.png)

The picture shows the routed block at LANES = 32 (run signoff-1): decision,
error and sample memories in two rows along the north and south edges, the
tap store in the south-east corner, the lanes and tree in the centre band and
the pass-through corridor at mid-height. The placed layout is in
[doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names the run that made it. Run signoff-1 is `make signoff` in a
fresh clone of commit 673f4f5, a whole sign-off run in both modes at every
corner on the routed layout and its merged GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, every corner, routed | 0 | +1.122 ns (func, slow) | signoff-1 |
| Hold, both modes, every corner, routed | 0 | +0.042 ns (fast) | signoff-1 |
| Cells as placed, LANES = 32 | nearest 31,000 (ceiling 62,000) | 31,542 placed, 32,799 after the clock tree and repair | signoff-1 |
| Utilization | 46% at the outline's derivation | 46.0% placed, 46.9% routed | signoff-1 |
| Die area | 2,526,455 um2 (goal set at RTL freeze) | 2,526,454 um2 | signoff-1 |
| Longest sweep (`FIGURE sweep_cycles`) | 872 cycles (design ceiling 843) | 837 | signoff-1 |
| Update latency (`FIGURE update_latency`) | 8,800 cycles | 8,502 | signoff-1 |
| Missed updates in the sustained run | 0 | 0 | signoff-1 |
| RTL coverage | 90% of lines and of branches | 100%, 99.0% | signoff-1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff-1 (seed 1); seed 2 in runs/mutants.rst |
| Clock skew, port registers, clock-pin slew | 0.5 ns at port registers, 150 ps | 0.085 ns, 0.021 ns, 62 ps | signoff-1 |
| Static IR drop | 3% per rail | 0.08% | signoff-1 |
| DRC (extra rules included, density rules not run), LVS | clean | clean | signoff-1 |
| Router violations, antenna | 0 | 0, 0 | signoff-1 |
| Power (workload) | none | 33.6 mW | signoff-1 |

The runs are recorded in [runs/](runs/index.rst), the whole run in
[runs/first_pass.rst](runs/first_pass.rst), the clock trees in
[runs/clock_tree.rst](runs/clock_tree.rst) and the worst reduction-tree and
broadcast paths after routing in
[runs/post_route_paths.rst](runs/post_route_paths.rst). The sign-off figures
are recorded in [runs/signoff.csv](runs/signoff.csv).

## Status

The block is signed off: run signoff-2, `make signoff` in the project's
folder at commit c26ae4a, ended with SIGNOFF PASS (30 checks passed, the lock
and the record among them; frozen, rebuilt, levels and faults had nothing to
judge). Its layout is the same as that of signoff-1, whose figures are given
above. The density rules of the kit are not part of that verdict (see
below).

The RTL is frozen. The freeze takes rtl/ as it stands at commit 41e9f9f, its
last change; the trial route, the five further cases of the design review
(R13 to R17) and the whole sign-off run called for no change to it. From here
on an RTL change needs a reason from a report, a review or a failing test, and
is listed in this section with that reason. The outline was fixed at the
freeze from the placed area at 46% utilization and 1.6:1 (Specification,
section 7.6).

Open or unchecked:

- The kit's density rules are not part of the sign-off configuration. Run
  once as a probe on the signoff-1 GDS, they fail on the global densities of
  Activ and Metal1 to Metal5 (35% minimum) and on the 800 um windows of Metal1
  to Metal3, so the block's fill must grow before they join the configuration
  ([runs/first_pass.rst](runs/first_pass.rst), section 4).
- The static IR drop feeds each supply over all its TopMetal1 pin shapes, not
  only where the chip's TopMetal2 grid crosses them.
- The LEF abstract and Liberty views for chip integration are not written yet.
- Five mutants survive, with no effect at the ports that the specification
  defines (see [runs/mutants.rst](runs/mutants.rst)); the bar of 85% is met
  with no margin at seed 1 (26 of 30).
- Test mode raised while a segment runs has no defined outcome, and the
  specification requires the tracker to be idle then.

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
| `make place` | Floorplan, scan swap, power grid, placement and scan stitching |
| `make early` | Early sign-off of the constraints on the placed layout |
| `make check-floorplan` | Holds the placed layout to the floorplan and scan targets |
| `make check-flow-fails` | Runs the flow on planted faults, which it must stop on |
| `make fourstate` | Four-state runs: no control output unknown after reset, and the review run with unwritten memory words unknown |
| `make cts route eco final` | Clock trees, routing with antenna repair, routed repair, metal fill and the final views |
| `make gds` | Merges the final layout with the cells' and SRAMs' GDS |
| `make equiv` | Proves the final scan netlist equal to the RTL |
| `make check-scan` | Traces the eight scan chains and the scan enable tree on the final layout |
| `make scan-shift` | Shifts a pattern through every chain of the final netlist in the simulator |
| `make paths` | Writes the post-route report of the worst reduction-tree and broadcast paths |
| `make signoff` | Rebuilds the level to GDS, runs the whole sign-off and the project's own checks |
| `python3 model/gen_cases.py` | Regenerates the test cases in tests/cases from the reference model |
| `scripts/lanes_sweep.sh` | Cell counts of synthesis and placement for LANES 24 to 40 |

`build/` holds every result and is never committed. `.ci/run` runs the test
command, the four-state runs, the flow through placement with its gates, the
early sign-off and the floorplan check, then the layout to its final views
and the merged GDS, equivalence of the final netlist, the scan check and the
scan shift simulation. The flow's gates, the floorplan check, the scan check
and the scan shift simulation are each also run on planted faults (`make
check-flow-fails`, `make check-floorplan-fails`, `make check-scan-fails`,
`make scan-shift-fails`) and must catch them. CI takes about 13 minutes. The
whole sign-off run is not part of CI: `make signoff` takes about 50 minutes
on eight threads, most of it in DRC, and `make RECORD=1 signoff` also writes
runs/signoff.csv.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
