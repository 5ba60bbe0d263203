# Modburyn-CIR

`cir_tracker` is the data-aided channel impulse response tracker of an ATSC
8-VSB mobile demodulator, hardened flat in IHP SG13G2 at a 115 MHz core clock.
It buffers each 832-symbol segment of samples and tentative decisions, runs a
block LMS over 160 taps with 32 lanes, and sends the updated estimate to the
equalizer once a segment. The block has seven SRAM macros and about 31,000
standard cells as placed, and a 72-bit pass-through bus crosses it from west
to east.

![Placed layout](doc/images/placed.png)

The picture shows the placed block at LANES = 32: decision, error and sample
memories in two rows along the north and south edges, the tap store in the
south-east corner, the lanes and tree in the centre band and the pass-through
corridor at mid-height.

## Targets and results

Each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner with OCV, placed, mode func | WNS no worse than -0.43 ns (5% of 8.695 ns) | +1.182 ns | place-ci, commit e2f9f44 |
| Hold, fast corner, placed (ideal clocks) | 0 | +0.043 ns | place-ci, commit e2f9f44 |
| Cells as placed, LANES = 32 | nearest 31,000 (ceiling 62,000) | 31,444 (31,409 at selection) | place-ci; lanes-32, commit c0384a8 |
| Utilization at placement | 46% starting | 47.7% | place-ci, commit e2f9f44 |
| Longest sweep (`FIGURE sweep_cycles`) | 872 cycles (design ceiling 843) | 837 | bench, commit e2f9f44 |
| Update latency (`FIGURE update_latency`) | 8,800 cycles | 8,502 | bench, commit e2f9f44 |
| Missed updates in the sustained run | 0 | 0 | bench, commit e2f9f44 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (seed 1); 28 of 30, 17 of 20 (seed 2) | mutants, commit e2f9f44 (seed 1, in CI) and runs/mutants.rst (seed 2) |
| Setup and hold after routing, both modes | 0 | +1.464 ns, -0.462 ns (output ports) | trial-rt, commit c875a2b |
| Static IR drop | 3% per rail | 0.11% | trial-rt, commit c875a2b |
| DRC, LVS | clean | not run (no GDS yet) | |

The runs are recorded in [runs/](runs/index.rst); the bench figures come from
`signoff run signoff/cir_tracker.toml --only lock,design,bench`, and place-ci
is `make place` in a fresh clone, as CI runs it.

## Status

The block is not signed off. The RTL, the testbench and the layout flow are
complete at full size; the design is placed at the slow corner with scan
flip-flops and clock gates, stitched into 8 scan chains and proved equal to the
RTL. A trial clock tree and route passed 19 of the sign-off checks, but no whole
sign-off run has been made and no GDS has been written.

The RTL is frozen. The freeze takes rtl/ as it stands at commit 41e9f9f, its
last change; the trial route and the five further cases of the design review
(R13 to R17) called for no change to it. From here on an RTL change needs a
reason from a report, a review or a failing test, and is listed in this
section with that reason.

What is open, with figures in [signoff/pending](signoff/pending):

- Output hold at the ports after the clock tree (-0.462 ns worst), because the
  port budgets do not yet follow the tree and hold repair leaves the outputs
  out.
- One antenna violation on the clock net at TopMetal1 after routing.
- DRC, LVS and the sign-off record, which need the GDS merge and a whole run.
- Four mutants of the seeded draw survive, with no effect at the ports that the
  specification defines (see [runs/mutants.rst](runs/mutants.rst)); the bar is met
  with no margin on seed 1.
- Test mode raised while a segment runs has no defined outcome, and the
  specification requires the tracker to be idle then.

## Using the repository

The test command, which CI runs, is

    signoff run signoff/cir_tracker.toml --only lock,design,bench,mutants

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
command, the four-state run, the flow through placement with its gates,
equivalence of the placed netlist, the early sign-off and the floorplan check.
The gates and the floorplan check are each also run on planted faults
(`make check-flow-fails`, `make check-floorplan-fails`) and must stop on
them.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
