Own checks on the placed run
============================

The project's own checks cover the targets of the specification that
``signoff`` does not measure: clock skew and insertion delay including the
SRAM clock pins, the SLVT share, the hold-buffer area, idle power and a
four-state reset simulation. They are in ``scripts/`` and are run by the
targets of ``scripts/checks.mk``. Each prints one verdict line with its figure
and exits non-zero on a miss or when it cannot measure.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Script
     - Method
   * - ``check-clock``
     - ``clock_report.tcl``
     - One OpenROAD session per corner (SS, then FF) with only that corner's
       libraries, ``func.sdc`` with propagated clocks, and SPEF or parasitics
       estimated from placement. Late arrival of the active edge at every
       ``clk`` flop and every SRAM clock pin, per macro pin and per clock gate.
       Limits 80 ps of skew and 350 ps of insertion delay.
   * - ``check-vt``
     - ``vt_share.tcl``
     - Standard cells with a signal pin, by threshold suffix. Limit 25% SLVT.
   * - ``check-hold-buffers``
     - ``hold_buffers.tcl``
     - Instances named ``holdN`` (the resizer's name for a hold buffer, under
       the top or a module) over the standard-cell area. Limit 10%.
   * - ``check-idle-power``
     - ``idle_power``, ``window_power.tcl``
     - Workload run of the testbench, its ports replayed on the gate-level
       netlist, VCD of the sustained and the idle window, power of the
       standard cells at the typical corner. Limit 15%.
   * - ``check-reset-x``
     - ``reset_x_sim``, ``reset_x_tb.sv``
     - Icarus, all-X start, both resets for a few cycles, then every control
       output sampled for 40 core and 6 APB cycles.

Figures
-------

The placed database is the main run's ``3_place.odb`` after its scan chains
were stitched by location. No clock tree had been built by the flow, so the
clock report and one idle power figure come from a tree built on a copy of an
earlier placed database of the same run, with ORFS's ``cts`` step, stock
settings and no timing repair (``build/own_flow``, variant ``own_quick``).
That tree serves to develop the report and is not the project's tree.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Check
     - Database
     - Figure
     - Verdict
   * - ``clock_report`` SS
     - own tree copy
     - skew 201.9 ps, insertion 716.3 ps over 9,388 flops and 26 macro pins
     - FAIL
   * - ``clock_report`` FF
     - own tree copy
     - skew 163.8 ps, insertion 477.0 ps
     - FAIL
   * - ``vt_share``
     - ``3_place``
     - SLVT 15.5% of 33,490 cells (LVT 45.5%, RVT 39.0%)
     - PASS
   * - ``hold_buffers``
     - ``3_place``
     - 0.00%, no hold repair has run yet
     - PASS
   * - ``idle_power``
     - ``3_place``
     - 3.0% (0.165 of 5.500 mW), clocks ideal
     - PASS
   * - ``idle_power``
     - own tree copy
     - 6.8% (0.779 of 11.505 mW), clocks propagated
     - PASS
   * - ``reset_x_sim``
     - RTL
     - 0 of 252 samples unknown
     - PASS
   * - ``reset_x_sim``
     - ``3_place``
     - 40 of 252 samples unknown (``scan_out``)
     - FAIL

The stock tree misses both clock targets at both corners. Its earliest sinks
are the response data flops behind ``u_buffer/u_response_data_gate``
(514.5 ps at SS) and its latest the write clocks of the buffer macros on
``u_buffer/u_fill_gate`` (up to 716.3 ps). The BUFx2 driving cell that the
SDC puts on ``clk`` adds about 100 ps at SS before the root buffer.

Idle power is 3.0% with ideal clocks and 6.8% once the tree's ungated trunk
toggles in the idle window. Both are estimates. The SRAM views are typical
only, and the parasitics are estimated from placement.

In the placed netlist, ``scan_out[0]`` and ``scan_out[3]`` to ``[7]`` stay
unknown after reset, because those chains end on data flops without a reset
(for example ``u_miss/g_entry_9_.line_31_`` and
``u_buffer/g_slot_23_.stored_line_8_``). The same check passed on the
earlier placed database, before the chains were stitched by location. The chain order or
the scan outputs must change so that each chain ends on a reset flop or is
held while ``scan_en`` is low.

Failing demonstrations
----------------------

Each check was run once on a bad input with the target named.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Bad input
     - Result
   * - ``check-clock-fails``
     - own tree copy, ``-skew_limit 5 -insertion_limit 50``
     - skew 201.9 ps, insertion 716.3 ps, FAIL
   * - ``check-vt-fails``
     - ``3_place``, SLVT limit 1%
     - 15.5%, FAIL
   * - ``check-hold-buffers-fails``
     - copy of ``3_place`` with all 2,587 buffers renamed ``holdN``, limit 2%
     - 3.56%, FAIL
   * - ``check-idle-power-fails``
     - ``3_place``, limit 1%
     - 3.0%, FAIL
   * - ``check-reset-x-fails``
     - RTL copy without the reset of ``fetch_rsp_valid``
     - 1 of 252 samples unknown, FAIL

The clock report also passed on the same tree with limits of 1,000 ps, and
the hold-buffer pattern was checked on a copy of the tree with 102 buffers
from ``repair_timing -hold``: all 102 were named ``holdN`` and matched
(0.11% of the area).

Notes
-----

The testbench cannot be compiled by Icarus, and Verilator 5.046 stops with an
internal error (V3Localize) when it traces the testbench together with the
netlist. The workload run therefore runs on the RTL with
``port_recorder.sv`` bound into the testbench, and ``port_replay.sv`` replays
its ports on the netlist in Icarus, with the kit's cell models read in place
and run-time copies for the LVT and SLVT names. The replay compares the core
outputs with the recorded ones at every cycle after reset, and all 3,607
samples agreed on both databases. Replayed in Verilator, the netlist answered lookups one edge
late, because its zero-delay evaluation of the clock-gate latches races the
gated flops, so Verilator is not used for the netlist.

The written netlist is not legal Verilog as it comes, because the scan tie
cells share their names with their nets, and the tree buffers named after
nets such as ``u_filter/g_entry[0].entry_clk`` lose their names in a VCD.
``sim_names.tcl`` renames both in the session wherever a netlist is written
or activity is read, so 100.00% of the pins are annotated.

The hold-buffer check finds buffers by name only. A flow step that named its
hold buffers otherwise would read as 0%.

The check of the reset simulation shares Icarus's habit of taking a step from
0 to X on a clock as a rising edge. Each register behind a gate whose enable
is still unknown is clocked once at the first edge, so a register that only
that edge sets would pass. Every gate is open during reset, so each register
also gets real edges.

Not run: the checks on a routed or final database with extracted parasitics,
and the clock report on the flow's own tree, since neither exists yet.

Routed run ``r4``
-----------------

``make -k RUN=r4 check-clock check-vt check-hold-buffers check-idle-power
check-reset-x`` on the routed database of run ``r4`` (commit 13e55d3) with the
flow's SPEF, and ``scripts/scan_shift_sim`` on its final netlist. Run ``r4``
has no post-route repair (``runs/signoff.rst``), so these are the figures of
the best routed database::

    clock_report: slow: skew 44.6 ps (limit 80.0), insertion delay 343.5 ps (limit 350.0) over 9414 sinks: PASS
    clock_report: fast: skew 25.8 ps (limit 80.0), insertion delay 225.0 ps (limit 350.0) over 9414 sinks: PASS
    vt_share: SLVT 16.8% of 38707 standard cells, limit 25.0% (LVT 39.5%, RVT 43.7%): PASS
    hold_buffers: 5.74% of the standard-cell area (3862 buffers, 394.0 of 6862.3 um2), limit 10.0%: PASS
    idle_power: 4.4% of the sustained standard-cell power (0.608 of 13.913 mW, typical corner, netlist 6_final.v), limit 15.0%: PASS
    reset_x_sim: rtl: 0 of 258 control-output samples unknown after reset: PASS
    reset_x_sim: 6_final.odb: 0 of 258 control-output samples unknown after reset: PASS
    scan_shift_sim: PASS, 9434 flops in 8 chains, 2460 shift cycles

The idle figure comes from the testbench's workload run: its port trace is
replayed on the final netlist, and the VCD of the sustained window (942.6 to
3,765.0 ns, one probe and one fill beat a cycle) and of the idle window
(3,852.6 to 4,253.6 ns, queue empty, no fills) give the standard-cell power at
the typical corner with the SPEF of the routed layout, every pin annotated.
The split clock gates raised idle power from 0.520 mW in run ``r3`` to
0.608 mW, still 4.4% of the workload's.

Signed-off run ``base_eco``
---------------------------

``make signoff`` in a clean clone at commit 586da4b ran the checks on the
final database of the repaired run ``base_eco`` with its SPEF (``make -k
RUN=base_eco check-clock check-vt check-hold-buffers check-idle-power
check-reset-x``) and ``scripts/scan_shift_sim`` on its final netlist::

    clock_report: slow: skew 47.1 ps (limit 80.0), insertion delay 344.1 ps (limit 350.0) over 9414 sinks: PASS
    clock_report: fast: skew 27.4 ps (limit 80.0), insertion delay 225.8 ps (limit 350.0) over 9414 sinks: PASS
    vt_share: SLVT 16.7% of 38850 standard cells, limit 25.0% (LVT 39.4%, RVT 43.9%): PASS
    hold_buffers: 5.94% of the standard-cell area (4004 buffers, 408.4 of 6877.2 um2), limit 10.0%: PASS
    idle_power: 4.4% of the sustained standard-cell power (0.608 of 13.951 mW, typical corner, netlist 6_final.v), limit 15.0%: PASS
    reset_x_sim: rtl: 0 of 258 control-output samples unknown after reset: PASS
    reset_x_sim: 6_final.odb: 0 of 258 control-output samples unknown after reset: PASS
    scan_shift_sim: PASS, 9434 flops in 8 chains, 2460 shift cycles

The figures equal those of run ``r4_eco``, which the same checks gave on the
machine that built it. The instances named as hold buffers rose from 3,862 in
run ``r4`` to 4,004 after the repair, which moved their share from 5.74% to
5.94%.

The idle figure uses the activity of the testbench's workload run, replayed
on the final netlist: the sustained window from 942.6 to 3,765.0 ns (one
probe and one fill beat a cycle) and the idle window from 3,852.6 to
4,253.6 ns (queue empty, no fills), with the standard cells'
power at the typical corner (TT, 0.70 V, 25 C) and the SPEF of the signed-off
layout. The SRAM macros are left out, as the target names standard-cell
power. The chains are 1,180 flops long for chains 0 and 1 and 1,179 for the
others, each ending on a flop with a reset.
