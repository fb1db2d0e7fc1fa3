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

![Routed KATHAK-IPF, run rsp_error](runs/layout.png)

Layout of release 1.4, run `rsp_error` (`runs/layout.png`, drawn by
`flow/layout_picture.py` from its GDS): macros labelled from their instance
names, logic-cell density in blue (darker is denser, in steps of 10%), signal
wires on M2 to M7 in pale colours, supply grid not drawn. The tag macros lie
along the south-west, the buffer macros along the north and the queue macro
on the west edge.

**Status: release 1.4, signed off.** The whole sign-off of run `rsp_error`
(`signoff run signoff/kathak_ipf_rsp_error.toml --record`) gave SIGNOFF PASS
with 29 checks passed and wrote the configuration's rows of
`runs/signoff.csv`, and the project's own checks and views pass on its
database. The release run (`signoff run signoff/kathak_ipf_rsp_error.toml
--release`) at commit 66cc885 gave SIGNOFF PASS with 30 checks passed and the
record within its bounds. Release 1.4 is commit 66cc885, and the commits after
it change documents only.

Each release after 1.0 is an ECO on the signed-off database of the one
before, with its RTL and testbench changes as patches in `eco/`, applied to a
copy, and a sign-off configuration of its own under the same locked limits:

| Release | Change | Run | Release commit | Sign-off |
|---|---|---|---|---|
| 1.0 | the block, synthesis to GDS and post-route repair | `base_eco` | 94415a9 | SIGNOFF PASS, record and release runs, and `make signoff` from a clean clone |
| 1.1 | `STATUS.FILL_ERROR` (*KATHAK-IPF interface*, section Registers), 35 cells added, 6 removed | `fill_error` | 02aed15 | SIGNOFF PASS, record and release runs |
| 1.2 | leakage recovery by threshold-voltage swaps of 19,407 cells, no cell or wire changed | `leakage` | 867cf97 | SIGNOFF PASS, record and release runs |
| 1.4 | the read-stage error flag of the prefetch buffer cleared by the core reset, 3 cells added and 1 removed | `rsp_error` | 66cc885 | SIGNOFF PASS, record and release runs |

Spare cells for metal-only changes (run `spare`, 895 spares and 293 tie
cells on run `leakage`) gave SIGNOFF FAIL and are in no release
(`runs/eco_spare.rst`). The stage is outside `make signoff` and CI, and its
scripts and ECO guide run and stand at commit f428946.

Release 1.4 mends a case in which a core reset of one edge, one edge after a
lookup of a line filled with an error, left `fetch_rsp_error` high with
`fetch_rsp_valid` low at the next lookup (*KATHAK-IPF interface*, section
Prefetch buffer and lookup): the read-stage register `read_error` now clears
with the core reset, like the valid and hit registers beside it. The other
registers that a reset edge loads on the response and request paths are read
only under a valid that the same reset clears. The testbench patch adds 20
reset cases to `+test=reset_core`. On the RTL without the repair that run
alone fails, in the reset of one edge at one edge after the lookup (`make
check-rsp-error-test-fails`). The ECO copies the changed cone (three cells)
into run `leakage` and routes 6 nets, and the router moved neighbouring nets,
18 of them clock nets, to clear the markers of its first pass: sign-off counts
38 nets rerouted (`runs/eco_rsp_error.rst`). Power and static drop are signed
off at SS from this release on.

The whole chain rebuilds from committed files. In a clean clone with an
empty build folder on this machine, `make signoff`, started at commit a54828b
and pulled to b54ca83 and 66cc885 between steps (the commits add release 1.4's
files and flags, and release 1.1's patch list stays the same byte for byte),
rebuilt `base_eco`,
`fill_error`, `leakage` and `rsp_error` one after another, beside the main
checkout's runs, and reached the sign-off verdict of `rsp_error` 4 h 44 min
after it started. Each sign-off gave SIGNOFF PASS against its
record (28, 29, 29 and 29 checks), and each run's DEF equals that of the
main checkout's run, from which release 1.4 was built and signed off, with the
same 23,874 swaps in `leakage` and the same three-cell patch in `rsp_error`.
The own checks of releases 1.0 to 1.2 and their views passed there, and so did
the own checks of `rsp_error` (clock report, SLVT share, hold buffers, idle
power, reset-x, scan shift, crossing hold). Its before-and-after comparison
and views were still running when this was written, so they were not read
from the clean clone.

RTL freeze: the RTL is frozen at commit fc5006b (`rtl/` unchanged since).
The outline is core 175.392 x 116.910 um and die 179.712 x 121.230 um.

Targets and measured results
----------------------------

Every figure is from run `rsp_error` (ECO flow at commit b54ca83 on the
database of run `leakage`), from its whole sign-off (`signoff run
signoff/kathak_ipf_rsp_error.toml`, with `--record`) or from `make
eco-rsp-error-checks`, unless the row names another run. Rows that no ECO
changes (outline, utilization, detailed route of the whole block, the
timing model's accuracy) are those of release 1.0's table below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe rate, fill rate, latencies | at least 0.995 entries a cycle and 27.0 GB/s; at most 9 and 5 cycles | 1.000, 27.21 GB/s, 6 and 3 cycles | bench `+test=workload`, whole sign-off |
| Bench, patched RTL and netlists | every run passes | 12 of 12 runs on the RTL, the synthesised and the final netlist; `+test=reset_core` fails on the RTL without the repair, alone | whole sign-off; `make check-rsp-error-test-fails` |
| RTL coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100% and 100%; 93.3% and 90.0% (28 of 30, 18 of 20) | whole sign-off |
| Setup, `func` | every endpoint at least +30 ps at SS (release floor) | +30.7 ps at SS (TT +195.0, FF +262.8), TNS 0, 70 endpoints under +50 ps (as in release 1.2) | whole sign-off; `scripts/timing_summary.tcl` |
| Hold, `func` and `shift` | at least +8.7 ps at FF (release floor) | +38.0 ps at SS, +22.7 ps at TT, +12.6 ps at FF | whole sign-off |
| Setup, `shift` | slack at least 0 | +4.48 ns at SS | whole sign-off |
| Hold of the crossings and `scan_out[7]` in `shift` | slack at least 0 | worst +28.7 ps at FF (APB to core), `doc/integration.rst`, section Release 1.4 | `scripts/crossing_hold.tcl` |
| Clock skew, flops and SRAM clock pins | at most 80 ps | 46.9 ps at SS, 27.4 ps at FF (sign-off: 49.2 ps, port skew 19.8 ps) | `make eco-rsp-error-checks` |
| Clock insertion delay | at most 350 ps (335 ps aimed at) | 343.7 ps at SS, 225.7 ps at FF; the aim is missed, `runs/clock_tree.rst` | as above |
| Clock-pin slew at TT | at most 60 ps | 37.7 ps | whole sign-off |
| Hold buffers | under 10% of standard-cell area | 5.95% (4,011 buffers) | `make eco-rsp-error-checks` |
| Idle standard-cell power | at most 15% of the sustained workload's | 3.6% (0.491 of 13.592 mW, typical corner, final netlist with SPEF) | as above |
| SLVT share of cells | at most 25% | 3.4% of 38,882 (LVT 4.5%, RVT 92.0%) | as above |
| Static IR drop per rail, at SS (0.63 V) | at most 3%, 18.9 mV | VSS 13.6 mV (2.17%), VDD 11.6 mV (1.84%), at the queue macro; release 1.2 reads the same | whole sign-off, `[power]` at SS |
| Power, sustained workload at SS | at most release 1.2's 116.45 mW at SS | 116.45 mW, 106.89 mW of it the macros'; leakage 2.6083 mW (release 1.2: 2.6081) | whole sign-off |
| Signal slew | at most 320 ps (Liberty) | 297.5 ps at SS; no slew, capacitance or fanout miss at any corner | whole sign-off; `scripts/timing_summary.tcl` |
| Scan | eight chains of near-equal length | 8 chains of 1,180 flops; shift simulation passes on the final netlist (9,440 flops, 2,460 shift cycles) | `make eco-rsp-error-checks` |
| Four-state reset | no control output unknown after reset | patched RTL and final netlist pass (0 of 258 samples unknown) | as above |
| Change | 3 cells added, 1 removed, none moved or resized, at most 40 nets routed again; pins, pin order, outline, placement, clock-tree cells, V7, M8, V8 and M9 unchanged | 3, 1, 0, 0 and 38 nets; every kept item unchanged | `frozen` and goals, whole sign-off |
| Abstract and pin order | equal to release 1.0's | equal; Liberty models at SS, TT and FF within 3.4 ps of the block at 50 port figures | `make eco-rsp-error-views` |
| DRC, LVS | clean | clean | whole sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run (29 checks passed) and in the release run at 66cc885 (30 checks passed, none open) | `runs/eco_rsp_error.rst` |

Figures that rest on the SRAM views are estimates, because the kit ships only
typical views for the three macros.

Release 1.0: targets and measured results
-----------------------------------------

Every figure is from run `base_eco` (flow at commit 586da4b, built in a clean
clone) unless the row names another run. "Whole sign-off" is its `signoff`
run in `make signoff`; the own checks are those of the same `make signoff`
(`runs/own_checks.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe rate, sustained workload | at least 0.995 entries a cycle | 1.000 | bench `+test=workload`, whole sign-off |
| Fill rate, sustained workload | at least 27.0 GB/s | 27.21 GB/s | as above |
| Request latency, enqueue to L2 request | at most 9 cycles | 6 | as above |
| Lookup latency | at most 5 cycles | 3 | as above |
| RTL coverage | 90% of lines and branches | 100% and 100% | whole sign-off, RTL of commit fc5006b |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90.0% | whole sign-off |
| Core clock at SS, setup | 1176 ps, slack at least 0 | +32.9 ps (TT +218.9, FF +276.2) | whole sign-off, `runs/signoff.rst` |
| Hold, `func` | slack at least 0 (repair target 5 ps) | +20.0 ps at SS, +13.4 ps at TT, +6.1 ps at FF | as above |
| Hold and setup, `shift` | slack at least 0 | hold +20.0 / +13.4 / +6.1 ps, setup +4.57 ns at SS | as above |
| Clock skew, flops and SRAM clock pins | at most 80 ps | 47.1 ps at SS, 27.4 ps at FF (sign-off: 49.3 ps, port skew 19.7 ps) | `make check-clock`, `runs/clock_report.rst` |
| Clock insertion delay | at most 350 ps (335 ps aimed at) | 344.1 ps at SS, 225.8 ps at FF (APB flops up to 349.6 ps at SS); the aim is missed, `runs/clock_tree.rst` | as above |
| Clock-pin slew at TT | at most 60 ps (sign-off's limit for ASAP7) | 38.3 ps | whole sign-off |
| Hold buffers | under 10% of standard-cell area | 5.94% (4,004 buffers) | `make check-hold-buffers` |
| Idle standard-cell power | at most 15% of the sustained workload's | 4.4% (0.608 of 13.951 mW, typical corner, final netlist with SPEF) | `make check-idle-power` |
| SLVT share of cells | at most 25% | 16.7% of 38,850 | `make check-vt` |
| Cell count | planned 32,300 (first planned 48,000), at most 64,600 | 32,282 synthesised, 38,850 placed | whole sign-off, size check |
| Starting utilization | 54% | 53.9% at the floorplan (58.4% after the tree and repairs) | run `r2`; whole sign-off |
| Outline | 1.5:1, long sides north and south; die area at most 21,787 um2 | core 175.392 x 116.910 um, die 179.712 x 121.230 um (21,786.5 um2) | run `r2`, frozen at commit fc5006b |
| Static IR drop per rail | at most 3% | VSS 12.3 mV, VDD 10.4 mV at TT (1.76% and 1.49% of 0.70 V); drop at SS first measured in release 1.4 | whole sign-off, at the typical corner |
| Signal slew | at most 320 ps (Liberty) | 298.3 ps at SS | whole sign-off |
| Scan | eight chains of near-equal length | 8 chains of 1,179 to 1,180 flops, each ending on a reset flop; shift simulation passes on the final netlist (2,460 shift cycles) | `scripts/scan_shift_sim` |
| Four-state reset | no control output unknown after reset | RTL and final netlist pass (0 of 258 samples unknown) | `make check-reset-x` |
| Detailed route | no violation | 0, flow route 35.6 minutes and repair route 29.9 minutes on eight threads | `runs/signoff.rst` |
| DRC, LVS | clean | clean | whole sign-off |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built; each Liberty model within 3.6 ps of the block at 50 port figures | `make views`, `runs/timing_model.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run, the release run and `make signoff` from a clean clone at 94415a9 (29 checks passed, none open) | `runs/signoff.rst` |

Figures that rest on the SRAM views are estimates, because the kit ships only
typical views for the three macros.

Release 1.1: targets and measured results
-----------------------------------------

Every figure is from run `fill_error` (ECO flow at commit 3facee7, on the
database of run `base_eco`, and rebuilt equal at 02aed15), from its whole
sign-off (`signoff run signoff/kathak_ipf_fill_error.toml`) or from `make
eco-fill-error-checks`.
Rows that the ECO does not change (outline, utilization, IR drop, DRC) are
those of the table above, and the whole sign-off checked them again.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Probe rate, fill rate, latencies | as in release 1.0 | 1.000, 27.21 GB/s, 6 and 3 cycles | bench, whole sign-off |
| RTL coverage, patched RTL | 90% of lines and branches | 100% and 100% | whole sign-off |
| Mutants caught, patched RTL | 85% of 30, 70% of 20 in control | 93.3% and 90.0% (the four survivors of release 1.0) | whole sign-off |
| Setup, `func` | slack at least 0 | +32.8 ps at SS (TT +218.9, FF +276.1) | whole sign-off |
| Hold, `func` and `shift` | slack at least 0 | +20.0 ps at SS, +13.4 ps at TT, +8.7 ps at FF | whole sign-off |
| Setup, `shift` | slack at least 0 | +4.57 ns at SS | whole sign-off |
| Hold of the crossings and `scan_out[7]` in `shift` | slack at least 0 | worst +12.4 ps at FF (APB to core), `doc/integration.rst`, section Release 1.1 | `scripts/crossing_hold.tcl` |
| Clock skew | at most 80 ps | 47.2 ps at SS, 27.4 ps at FF | `make eco-fill-error-checks`, `runs/clock_report_fill_error.rst` |
| Clock insertion delay | at most 350 ps | 344.1 ps at SS (APB flops up to 326.5 ps, was 349.6) | as above |
| Hold buffers | under 10% of standard-cell area | 5.95% (4,011 buffers) | as above |
| Idle standard-cell power | at most 15% | 4.4% (0.610 of 13.953 mW) | as above |
| SLVT share of cells | at most 25% | 16.7% of 38,880 | as above |
| Scan | eight chains of near-equal length | 8 chains of 1,180 flops; shift simulation passes (9,440 flops, 2,460 cycles) | as above |
| Four-state reset | no control output unknown | patched RTL and final netlist pass (0 of 258 unknown) | as above |
| ECO size | a few dozen cells added, no start cell moved, a few hundred nets rerouted | 35 added, 6 removed, 0 resized, 0 moved, 224 nets | `frozen` and goals, whole sign-off |
| Abstract and pin order | equal to release 1.0's | equal | `make eco-fill-error-views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run and in the release run at 02aed15 (30 checks passed, none open) | `runs/eco_fill_error.rst` |

Release 1.2: targets and measured results
-----------------------------------------

Every figure is from run `leakage` (swap script of commit 90b2721 on the
database of run `fill_error`), from its whole sign-off with `--record`
(`signoff run signoff/kathak_ipf_leakage.toml`) or from `make
eco-leakage-checks`, against release 1.1's from run `fill_error`
(`runs/eco_leakage.rst`). The bench, coverage and mutant figures are
release 1.1's, whose RTL and bench are unchanged.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Standard-cell leakage at TT | at least 40% below release 1.1's (60% aimed at) | 57.6 uW, 63.1% below 156.2 uW (workload); 52.8 uW, 57.5% below 124.2 uW (default activity) | whole sign-off; `scripts/leakage_report.tcl` |
| Standard-cell leakage at SS | reported | 372.1 uW, 58.1% below 887.3 uW | `scripts/leakage_report.tcl` |
| Leakage of the block at TT, macros included | at most 2.2850 mW (the macros' 2.1913 mW and 60% of the cells') | 2.2489 mW (was 2.3475) | whole sign-off |
| Total power at TT, workload | at most release 1.1's 118.00 mW | 117.70 mW | whole sign-off |
| Setup, `func` | every endpoint at least +30 ps at SS | +31.0 ps at SS (TT +195.0, FF +262.7), TNS 0, 70 endpoints under +50 ps (was 5) | whole sign-off; `scripts/timing_summary.tcl` |
| Hold, both modes | at least release 1.1's +8.7 ps at FF | +38.0 ps at SS, +22.7 ps at TT, +12.6 ps at FF | whole sign-off |
| Setup, `shift` | slack at least 0 | +4.51 ns at SS | whole sign-off |
| Signal slew at SS | at most release 1.1's 298.3 ps | 297.5 ps; no slew, capacitance or fanout miss at any corner | whole sign-off |
| Hold of the crossings and `scan_out[7]` in `shift` | slack at least 0 | worst +28.4 ps at FF (APB to core; was +12.4), `doc/integration.rst`, section Release 1.2 | `scripts/crossing_hold.tcl` |
| Clock report | equal to release 1.1's | not equal: skew 46.9 ps, insertion 343.7 ps at SS (was 47.2, 344.1); 522 lines differ by at most 0.9 ps | `make eco-leakage-checks`, `tb/pending` |
| Hold buffers | under 10% of standard-cell area | 5.95% | as above |
| Idle standard-cell power | at most 15% | 3.6% (0.491 of 13.592 mW; was 4.4%) | as above |
| SLVT share of cells | at most 25% | 3.4% of 38,880 (LVT 4.5%, RVT 92.0%) | as above |
| Scan, four-state reset | as in release 1.1 | 8 chains of 1,180 flops, shift simulation passes on the final netlist; RTL and final netlist 0 of 258 unknown after reset | as above |
| Change | 0 cells added, removed or moved, 0 nets routed again, at most 19,876 resized; M1 to M9 unchanged | 0, 0, 0, 0 and 19,407; no change on any layer | `frozen` and goals, whole sign-off |
| Abstract and pin order | equal to release 1.0's | equal; Liberty models at SS, TT and FF within 3.4 ps of the block at 50 port figures | `make eco-leakage-views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run and in the release run at 867cf97 (30 checks passed, none open) | `runs/eco_leakage.rst` |

What is open
------------

Nothing is open in the sign-off of release 1.4. These weaknesses remain,
each recorded where named:

- The clock insertion delay at SS, 344.1 ps, misses the 335 ps aimed at for
  margin (the limit is 350 ps). The change that would shorten the latest
  branches was not tried (`runs/clock_tree.rst`).
- Hold at FF keeps +6.1 ps, on a tag macro's data input. A flat timing of
  the top may read the block's own paths a few picoseconds worse, so the top
  should time the block flat (`doc/integration.rst`, section Hold).
- The incremental route of the repair stage stops with DRT-1231 on a pin
  whose access the kept wires around it block, and the stage then routes
  every net again. A scratch route showed that removing the wires of the 51
  nets around that pin is enough; the stage does not do that yet
  (`runs/signoff.rst`).
- Four mutants survive, each with the reason that no test can see it
  (`runs/bench.rst`). The equivalence check rests two of 30,263 compare points
  on 20,000 random cycles, and compares with `scan_en` at 0.
- The DRC deck ran on 47 of the die's 234 windows, as `signoff` samples them.
- The SRAM views are typical only, so every figure that rests on them is an
  estimate. The timing model was not read by a top-level timer, and the LEF
  abstract was not placed in a top (`runs/timing_model.rst`).

Release 1.1 adds these (`runs/eco_fill_error.rst`):

- The incremental route of the ECO stopped twice with DRT-1231 on pins that
  the change did not touch, and the third round, with the wires around both
  pins removed, ended clean. The rounds took 39 minutes together.
- No test sees the outcome at the core edge where a clear meets a new error,
  which the specification states but no port shows. A hand mutant in which
  the clear wins there passes every run.
- The tie cell that held `apb_prdata[2]` is left in place with its output
  unconnected.
- The netlist patch compares cones of more than 22 inputs by structure only,
  so it copied the cone of `fill_dropped_sticky`, whose function is
  unchanged. Equivalence proves the result.

Release 1.2 adds these (`runs/eco_leakage.rst`):

- The clock report of release 1.2 differs from release 1.1's by up to 0.9 ps
  (`tb/pending`).
- The swap reads setup in `func` at SS alone. Hold, the other corners and
  `shift` are read after it, by the own timing summary and the whole
  sign-off.
- The resizer's table in this build of OpenROAD does not count the hold
  buffers that it inserts. Release 1.1's shift session inserted one that its
  log did not show, which was found by tracing its first hold reading.
- The two weaknesses of release 1.1's bench stay, because the testbench is
  locked for release 1.2, and so does the unconnected tie cell, because an
  implant-only change adds and removes no cell.

Release 1.4 adds these (`runs/eco_rsp_error.rst`):

- The router moved the wires of 18 clock nets and of some signal nets near
  the three new cells. The clock report moved by at most 0.7 ps, and setup at
  SS by 0.3 ps, to +30.7 ps against the floor of +30 ps.
- The new reset test does not judge the cycle after the first edge of a
  reset, which the specification leaves unjudged.
- The netlist patch compares cones of more than 22 inputs on random inputs
  and leaves those that agree. Equivalence proves the result.
- The patch's sessions read the start's SPEF with plain `read_spef`, which
  leaves the nets of the two `FILL_ERROR` synchroniser flops on placement
  estimates there. Sign-off reads every net.
- The flow holds no routed wire in place, so a later ECO will move
  neighbouring nets again.

`runs/signoff.csv` is written by `signoff run ... --record` and holds the
figures that later runs are compared with, one set for each configuration.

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
lock, design and bench checks of the patched copies of releases 1.1 and 1.4
with their model checks, the flow through global placement with the floorplan
check, and `signoff`'s early constraint check on the placed database, and it
validates the sign-off configurations of releases 1.2 and 1.4. In a fresh
clone at commit 66cc885 with an empty HOME and no environment it passed in
1,206 s, beside a clean clone's `make signoff`. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow to each stage, in `build/flow/` (`RUN=name` selects the run folder) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets |
| `make check-floorplan-fails`, `make check-flow-fails`, `make check-chains-fails` | show the floorplan, flow and chain checks failing on a bad input |
| `make cts`, `make route`, `make final` | the clock tree, routing, and fill with GDS |
| `make eco` | the post-route repair stage on the final database, as the run `RUN_eco`: slew, setup, and hold in the `func` and `shift` modes, with the routed parasitics; then an incremental route, and a full route of every net if that stops |
| `make signoff` | rebuilds everything from the checkout, repairs it, runs the whole `signoff` on the repaired run, the project's own checks and the hand-off views |
| `make check-clock`, `check-vt`, `check-hold-buffers`, `check-idle-power`, `check-reset-x` | the targets that `signoff` does not measure (`CHECK_STAGE` picks the stage, default `6_final`); each has a `-fails` twin |
| `make views`, `make pin-order` | the hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views/`, with a check of each timing model against the block, and `doc/pin_order.rst` (`VIEWS_RESULTS` picks the run) |
| `make clock-branches` | the gating branches of a clock report, slowest clock-pin slew first |
| `make eco-fill-error-src`, `make eco-fill-error-bench` | the patched copy of release 1.1 in `build/eco/fill_error/src`, and its lock, design and bench checks with the model check |
| `make eco-fill-error` | the ECO of release 1.1 on the database of `base_eco`: synthesis of the patched RTL, the ECO's netlist, the patch, repair, incremental route and GDS, as run `fill_error` |
| `make eco-fill-error-signoff` | the whole `signoff` of run `fill_error`, the own checks on its database (from the patched copy) and its views, with the abstract and pin order compared with release 1.0's |
| `make signoff-base` | builds and signs off release 1.0 alone; `make signoff` then runs `eco-release`, `eco-leakage-release` and `eco-rsp-error-release` after it |
| `make eco-release` | `make eco-fill-error` and `make eco-fill-error-signoff`, after `make signoff` in the same checkout |
| `make check-crossing-hold-fails` | shows the crossing hold check failing on a bad input |
| `make eco-leakage` | the threshold-voltage swap of release 1.2 on the database of `fill_error`, with the final report and GDS, as run `leakage` |
| `make eco-leakage-signoff` | the whole `signoff` of run `leakage`, release 1.1's own checks and views on its database, and the before-and-after comparison (`make eco-leakage-compare`) |
| `make eco-leakage-release` | `make eco-leakage` and `make eco-leakage-signoff`, after `make eco-release` in the same checkout |
| `make eco-leakage-picture`, `make check-leakage-compare-fails` | the flavour picture, and the comparison failing on a bad input |
| `make eco-rsp-error-src`, `make eco-rsp-error-bench` | the patched copy of release 1.4 in `build/eco/rsp_error/src`, and its lock, design and bench checks with the model check |
| `make eco-rsp-error` | the ECO of release 1.4 on the database of `leakage`: synthesis of the patched RTL, the ECO's netlist, the patch, repair, incremental route and GDS, as run `rsp_error` |
| `make eco-rsp-error-signoff`, `make eco-rsp-error-release` | the whole `signoff` of run `rsp_error`, release 1.1's own checks and views on its database and a before-and-after timing comparison; and the ECO with its sign-off, after `make eco-leakage-release` |
| `make check-rsp-error-test-fails` | the bench of release 1.4 on the RTL without its repair, which must fail in the new reset case alone |

The block is flat, so there is no hierarchy to time flat.

Documents
---------

- `doc/specification.rst`: the specification, with the pipeline,
  floorplan, clocking, power grid, scan and the derivation of the main sizes.
- `doc/interface.rst`: every port and register, with the outcome of every
  ordering case.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the
  tests that cover them.
- `doc/integration.rst`: notes for chip integration, with what each release
  changes for the chip top.
- `doc/eco_fill_error.rst`: the plan of the release 1.1 change.
- `runs/eco_leakage.rst`: the swap of release 1.2, with its rules, results
  and what stays open.
- `runs/eco_rsp_error.rst`: the repair and ECO of release 1.4, with its
  results and what stays open.
- `doc/pin_order.rst`: every pin with its edge, layer and position, generated
  from the routed database.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
