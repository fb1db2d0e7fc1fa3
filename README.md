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

The picture is the placed main run (`runs/placed.png`, drawn by
`scripts/layout_picture.py`): macros dark grey, the filter red, the prefetch
buffer green, the miss table orange, the tag copy blue, the queue brown, the
top's port registers grey.

**Status: not signed off.** The design is placed; the clock tree, routing and
the whole sign-off run are the next work, and the open items are listed in
`tb/pending` and `signoff/pending`.

Targets and measured results
----------------------------

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe rate, sustained workload | at least 0.995 entries a cycle | 1.000 | bench `+test=workload`, commit b08088e |
| Fill rate, sustained workload | at least 27.0 GB/s | 27.21 GB/s | bench `+test=workload`, commit b08088e |
| Request latency, enqueue to L2 request | at most 9 cycles | 6 | bench `+test=latency`, commit b08088e |
| Lookup latency | at most 5 cycles | 3 | bench `+test=latency`, commit b08088e |
| Core clock at SS, setup | 1176 ps, slack at least 0 | +48.0 ps at placement, ideal clocks | run `base`, commit b8d3799, `runs/placed_timing.rst` |
| Hold at SS and FF | slack at least 0 | FF -19.1 ps before the clock tree and hold repair | run `base`, commit b8d3799 |
| Cell count | planned 48,000, corrected to the measured count | 32,299 at `FILTER_DEPTH` 96 | `runs/trial_synthesis.rst`, commit b8d3799 |
| Starting utilization | 54% | 53.9% at the floorplan, 54.7% after global placement | run `base`, commit b8d3799 |
| Outline | 1.5:1, long sides north and south | core 175.392 x 116.910 um, die 179.712 x 121.230 um | run `base`, commit b8d3799 |
| Static IR drop per rail | at most 3% | 0.88% at the floorplan (macro power only); 1.40% placed (vectorless activity) | run `base`, `runs/floorplan_grid.rst` |
| SLVT share of cells | at most 25% | 13.7% at placement | run `base`, commit b8d3799 |
| Clock skew, flops and SRAM clock pins | at most 80 ps | not measured yet (no clock tree) | |
| Clock insertion delay | at most 350 ps | not measured yet | |
| Hold buffers | under 10% of standard-cell area | not measured yet | |
| Idle standard-cell power | at most 15% of the sustained workload's | not measured yet | |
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

It runs the function checks of `signoff` (lock, design description and
bench) on the RTL, the reference model against the bench's port trace, the
flow through global placement with the floorplan check, and `signoff`'s
early constraint check on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow to each stage, in `build/flow/` (`RUN=name` selects the run folder) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets |
| `make check-floorplan-fails`, `make check-flow-fails` | show the two checks failing on a bad input |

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
