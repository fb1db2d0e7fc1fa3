KATHAK-IPF
==========

KATHAK-IPF is the fetch-directed instruction prefetch engine of the server
core. The branch predictor writes fetch targets into a 32-entry shadow queue,
a scan pointer probes a copy of the L1 instruction tags ahead of fetch, lines
that miss the tag copy and a recent-request filter are requested from L2, and
the fills land in a 64-line prefetch buffer from which fetch reads 32 bytes a
cycle. An APB slave on its own clock sets the enable and the prefetch
distance. The block is one flat level in ASAP7 at 850 MHz (SS, 0.63 V,
100 C), with 17 SRAM macros, and the die carries 96 copies.

![Placed KATHAK-IPF: tag macros south-west, buffer macros north, queue macro west; cells coloured by unit](runs/placed.png)

The picture is the placed main run at commit 450623d (`runs/placed.png`, drawn by
`scripts/layout_picture.py`): macros dark grey, the filter red, the prefetch
buffer green, the miss table orange, the tag copy blue, the queue brown, the
top's port registers grey.

**Status: not signed off.** The design is placed, stitched into eight scan
chains and has a clock tree; global routing has no overflow, but detailed
routing had not finished, so there is no GDS and no whole sign-off run yet.
The clock tree misses its skew and insertion targets and hold is not closed.
Every open item is listed in `signoff/pending` with its figure and cause.

Targets and measured results
----------------------------

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe rate, sustained workload | at least 0.995 entries a cycle | 1.000 | bench `+test=workload`, commit d801bad |
| Fill rate, sustained workload | at least 27.0 GB/s | 27.21 GB/s | bench `+test=workload`, commit d801bad |
| Request latency, enqueue to L2 request | at most 9 cycles | 6 | bench `+test=latency`, commit d801bad |
| Lookup latency | at most 5 cycles | 3 | bench `+test=latency`, commit d801bad |
| RTL coverage | 90% of lines and branches | 100% and 100% | `runs/bench.rst`, commit d801bad |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `runs/bench.rst`, commit d801bad |
| Core clock at SS, setup | 1176 ps, slack at least 0 | +48.0 ps placed (ideal clocks); +14.5 ps after the tree; -19.3 ps at global route | run `base`, commits b8d3799 and 450623d, `runs/placed_timing.rst`, `runs/routing.rst` |
| Hold at SS and FF | slack at least 0 | -146.0 ps after the tree, -141.3 ps at global route | run `base`, commit 450623d, `runs/clock_tree.rst` |
| Clock skew, flops and SRAM clock pins | at most 80 ps | 335.3 ps at SS, 259.8 ps at FF (missed) | `make check-clock CHECK_STAGE=4_cts`, run `base`, commit 450623d |
| Clock insertion delay | at most 350 ps | 805.3 ps at SS, 537.7 ps at FF (missed) | as above |
| Hold buffers | under 10% of standard-cell area | 2.60% after the tree (hold not yet closed) | `make check-hold-buffers CHECK_STAGE=4_cts`, commit 450623d |
| Idle standard-cell power | at most 15% of the sustained workload's | 5.2% (0.530 of 10.139 mW, typical corner, tree netlist) | `make check-idle-power CHECK_STAGE=4_cts`, commit 450623d |
| SLVT share of cells | at most 25% | 14.8% after the tree | `make check-vt CHECK_STAGE=4_cts`, commit 450623d |
| Cell count | planned 48,000, corrected to the measured count | 32,299 at `FILTER_DEPTH` 96 | `runs/trial_synthesis.rst`, commit b8d3799 |
| Starting utilization | 54% | 53.9% at the floorplan, 54.6% after global placement | run `base`, commit 450623d |
| Outline | 1.5:1, long sides north and south | core 175.392 x 116.910 um, die 179.712 x 121.230 um | run `base`, commit b8d3799 |
| Static IR drop per rail | at most 3% | 0.88% at the floorplan (macro power only); 1.40% placed (vectorless activity) | run `base`, `runs/floorplan_grid.rst` |
| Scan | eight chains of near-equal length | 8 chains of 1,179 to 1,180 flops; shift simulation passes on the placed netlist | `runs/scan_chains.rst`, commit 450623d |
| Four-state reset | no control output unknown after reset | RTL passes; placed netlist fails on `scan_out` | `runs/own_checks.rst` |
| Global route overflow | 0 | 0 | `runs/routing.rst`, commit 450623d |
| Detailed route | no violation | 14,414 markers after the first pass, 1,704 after the second, not finished | `runs/routing.rst`, run `base` |
| Sign-off | SIGNOFF PASS | not run on a routed design yet | |

Figures that rest on the SRAM views are estimates, because the kit ships only
typical views for the three macros.

Building and testing
--------------------

The project needs the tools of this machine: OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3, and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs the function checks of `signoff` (lock, design description, bench,
coverage and mutants) on the RTL, the reference model against the bench's port trace, the
flow through global placement with the floorplan check, and `signoff`'s
early constraint check on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow to each stage, in `build/flow/` (`RUN=name` selects the run folder) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets |
| `make check-floorplan-fails`, `make check-flow-fails`, `make check-chains-fails` | show the floorplan, flow and chain checks failing on a bad input |
| `make cts`, `make route`, `make final` | the clock tree, routing, and fill with GDS |
| `make signoff` | rebuilds everything from the checkout, runs the whole `signoff` and then the project's own checks |
| `make check-clock`, `check-vt`, `check-hold-buffers`, `check-idle-power`, `check-reset-x` | the targets that `signoff` does not measure (`CHECK_STAGE` picks the stage, default `6_final`); each has a `-fails` twin |

The block is flat, so there is no hierarchy to time flat.

Documents
---------

- `doc/specification.rst`: the specification, with the pipeline,
  floorplan, clocking, power grid, scan and the derivation of the main sizes.
- `doc/interface.rst`: every port and register, with the outcome of every
  ordering case.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the
  tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
