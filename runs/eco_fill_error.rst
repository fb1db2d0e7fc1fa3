ECO ``fill_error`` (release 1.1)
================================

Run ``fill_error`` is release 1.1: the ``STATUS.FILL_ERROR`` change
(*KATHAK-IPF release 1.1 change*) made as an ECO on the signed-off database
of run ``base_eco``. It was built with ``make eco-fill-error`` at commit
3facee7 on eight threads, beside a clean clone's ``make signoff``, and took
50 minutes from the patch to the GDS. The figures below are from that run
and its whole sign-off (``signoff run signoff/kathak_ipf_fill_error.toml``).

Netlist patch
-------------

The patched RTL was synthesised with the flow's settings. Every module of
that run differed from release 1.0's run, including modules whose RTL had
not changed: compared endpoint by endpoint, 1,254 endpoints differed in
structure and the patch would have copied 17,411 cells. A second synthesis
of the unchanged RTL gave release 1.0's netlist exactly (0 endpoints
changed), so the difference comes from the change itself, which moves Yosys's
one name counter for the whole design and with it the order of ABC's input
in every module. The ECO's netlist therefore takes the four changed modules
from the patched run and the other 222 from release 1.0's run::

    eco netlist: \ipf_apb_regs$kathak_ipf.u_apb from the patched run
    eco netlist: \ipf_config_sync$kathak_ipf.u_apb.u_config_sync from the patched run
    eco netlist: \ipf_sync$kathak_ipf.u_apb.u_config_sync.u_fill_error_sync from the patched run
    eco netlist: kathak_ipf from the patched run
    eco netlist: 4 of 226 modules from the patched run

That left 39 endpoints whose cones differed in structure, because the
patched run mapped the whole of the two changed modules again. Comparing
cones of at most 22 inputs by their function over every input value left
three::

    eco patch: 3 endpoints changed, 6 new registers, 19 cells copied
    eco patch: changed port/apb_prdata[2]
    eco patch: changed u_apb/u_config_sync/fill_dropped_sticky$_SDFFE_PP0P_/D
    eco patch: changed u_apb/u_config_sync/send_pending$_SDFF_PP1_/D

The cone of ``fill_dropped_sticky`` has more than 22 inputs (it reads the
miss table's beat flags), so it counts as changed on structure alone. Its
copy reuses the miss table's nets, and equivalence proves it. The first
attempt at the patch removed 176 of the clock tree's dummy loads
(``clkload*``), whose outputs are unconnected by design, and stopped on
EST-0104 before anything was written. The dead-cell sweep now only removes a
cell whose output had loads in the start.

Bench
-----

The bench and model patches were written from the changed specification by
someone other than the RTL's author. The directed tests sit in existing runs,
because the bench already has the twelve runs that the sign-off allows:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Test
     - Case
     - Run
   * - ``error_in_traffic``
     - first errored beat in a 40-line stream, read back to back
     - ``review_fill``
   * - ``error_on_dropped_beats``
     - errored beats for two free IDs, one before its request transfer and a
       repeated beat: ``FILL_ERROR`` reads 0 and ``FILL_DROPPED`` 1
     - ``review_fill``
   * - ``error_clears``
     - writes of 0 and of every bit but 0 and 2 clear nothing; 0x4 and 0x1
       clear only their bit; 0x5 clears both; a later ``CONTROL`` transfer
       carries no clear; a clear written during a transfer crosses after it
     - ``config``
   * - ``error_across_apb_reset``
     - both bits survive, read in the first cycle after the reset ends
     - ``reset_apb``
   * - ``error_across_core_reset``
     - the core reset clears the bit; an errored beat in the first cycle after
       it is dropped
     - ``reset_core``
   * - ``error_clear_race``
     - an errored beat released at each of 36 core cycles around a clear
     - ``crossing``
   * - ``error_clear_at_apb_reset``
     - a clear written just before an APB reset may be lost, the next is not
     - ``crossing``

Every ``STATUS`` read of every run checks bit 2 against the specification,
and so does the reference model on every run's port trace. In the race test,
7 beats landed before the write, 17 while the clear crossed (4 stayed set, 13
were cleared) and 12 after it. All 12 runs pass in about 2.5 s, and the model
check agreed with 103,774 transactions. On the patched RTL, coverage is 100%
of lines and branches, and 28 of 30 mutants and 18 of 20 in control logic
were caught. The four survivors are release 1.0's (*Bench, coverage and
mutants on the RTL*), with the control numbers moved up by one. Only two drawn mutants touch the new
logic, and both were caught, so the new RTL was also broken 14 ways by hand
in scratch copies. The bench caught 13. The one it misses lets a clear win
over a beat taken at the same core edge, which the specification states but
no port shows: the capture edge lies 13 to 15 ns after the write.

Layout
------

::

    eco: 27 cells added by the patch, 3 cells removed as dead
    eco: APB flops 33.7 ps after the core's mean latency at SS, midway
    eco: padding stage apb_clock_delay_12 removed (23.0 ps), APB flops about 10.7 ps from the core's mean
    eco: u_apb/u_config_sync/fill_error_sticky$_SDFFE_PP0P_ joins chain 2 after u_buffer/g_slot\[26\].stored_line\[7\]$_DFF_P_
    eco: u_buffer/g_slot\[2\].stored_line\[33\]$_DFF_P_ moves from chain 7 to chain 3 after u_buffer/g_slot\[19\].stored_line\[23\]$_DFF_P_
    eco: chain 0 1180 flops
    ...
    eco: chain 7 1180 flops
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: function mode after repair
    worst slack max 32.91
    worst slack min 10.16

The offset of the APB flops comes from the clock report of the start
(``scripts/clock_report.tcl`` at SS), which reads one corner, since the
repair session holds both. A second stage would have put them 11 ps before
the core's mean, no nearer than the 10.7 ps after it that one stage leaves,
so one stage came out. Five APB flops joined chain 7, and four core flops of
chain 7 moved to chains 3 to 6, so all eight chains hold 1,180 flops.

The shift session read ``constraints/shift.sdc`` alone. Its first reading,
before the resizer's own timing update, was lower than the resizer found::

    eco: shift mode before repair
    worst slack min 4.14
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    eco: shift mode after repair
    worst slack min 10.95

The resizer did insert one hold buffer there (``hold10218``, on the
request flop's output), although its table counts none. The lower first
reading came from the parasitics: ``read_spef`` after
``estimate_parasitics`` leaves the ECO's new nets with no wire at all, and
the resizer estimates wires only for the nets that it visits
(*ECO leakage (release 1.2)*, section Shift hold reading). Sign-off's figures
below are the ones that count.
Fill cells came back under their own names except 54 under new cells, and 79
new fill cells took the remaining gaps.

Route
-----

The incremental route stopped twice with DRT-1231, on untouched pins::

    eco route: round 1, wires of 0 nets removed around earlier failing pins
    eco route: 79 nets to route
    [ERROR DRT-1231] Pin u_tags/miss_line\[34\]$_DFF_P_/SE does not have access point
    eco route: round 2, wires of 51 nets removed around earlier failing pins
    eco route: 130 nets to route
    [ERROR DRT-1231] Pin u_filter/g_entry\[34\].line\[12\]$_DFF_P_/D does not have access point
    eco route: round 3, wires of 125 nets removed around earlier failing pins
    eco route: 204 nets to route
    eco route: 0 markers

The first pin is the one that stopped release 1.0's repair route, and the
same 51 nets lie around it as in that record's scratch route. The second
stopped the route in its second optimisation iteration. The third round
ended with 0 markers. The violation counts after each iteration were 517 and
97 in round 2 before it stopped, and 718, 108, 98, 5, 5 and 0 in round 3. The rounds took 7, 15 and 17
minutes. No round routed every net again.

Before and after
----------------

Sign-off figures of run ``base_eco`` (the second clean clone's ``make
signoff``) and of run ``fill_error``. Slack is the worst of each mode and
corner in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``base_eco``
     - ``fill_error``
   * - Cells added, removed, resized, moved
     - 
     - 35, 6, 0, 0
   * - Nets rerouted
     - 
     - 224
   * - Setup ``func`` SS / TT / FF
     - +32.9 / +218.9 / +276.2
     - +32.8 / +218.9 / +276.1
   * - Setup ``shift`` SS / TT / FF
     - +4565.8 / +4682.9 / +4740.2
     - +4565.7 / +4682.9 / +4740.1
   * - Hold ``func`` SS / TT / FF
     - +20.0 / +13.4 / +6.1
     - +20.0 / +13.4 / +8.7
   * - Hold ``shift`` SS / TT / FF
     - +20.0 / +13.4 / +6.1
     - +20.0 / +13.4 / +8.7
   * - Clock skew at SS, FF (project's report)
     - 47.1, 27.4
     - 47.2, 27.4
   * - Insertion delay at SS, core
     - 344.1
     - 344.1
   * - Latest APB sink at SS
     - 349.6
     - 326.5
   * - APB flops after the core's mean latency at SS, midway
     - 33.7
     - 11.3
   * - Hold buffers (share of standard-cell area)
     - 4,004 (5.94%)
     - 4,011 (5.95%)
   * - Standard cells, SLVT share
     - 38,850, 16.7%
     - 38,880, 16.7%
   * - Power on the workload
     - 118.0 mW
     - 118.0 mW

``make check-crossing-hold-fails`` shows the crossing check failing once, with
a margin of 1 ns at FF. The worst FF hold path of ``base_eco`` (a tag
macro's data input) is no longer the worst. The worst is now the L2 fill port register
``fill_data_q[208]`` at +8.7 ps. Hold of the crossings in ``shift``
(``scripts/crossing_hold.tcl``, ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Crossing
     - SS
     - TT
     - FF
   * - ``apb_pclk`` to ``clk``, ``base_eco``
     - +69.8
     - +39.3
     - +18.1
   * - ``apb_pclk`` to ``clk``, ``fill_error``
     - +61.6
     - +31.9
     - +12.4
   * - ``clk`` to ``apb_pclk``, ``base_eco``
     - +64.8
     - +41.2
     - +25.8
   * - ``clk`` to ``apb_pclk``, ``fill_error``
     - +58.6
     - +40.2
     - +24.8
   * - ``scan_out[7]``, ``base_eco``
     - +196.2
     - +134.4
     - +95.5
   * - ``scan_out[7]``, ``fill_error``
     - +174.8
     - +117.8
     - +81.1

Sign-off
--------

The first whole sign-off of the run passed every check but the record, which
had no row for this configuration yet::

    PASS  frozen       6 of 6 items passed, 74 s
            note: placement: frozen.except allows 5 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  slack        36 of 36 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  crossings    7 of 7 items passed, 208 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kathak_ipf_fill_error: run once with --record, and commit it
    SIGNOFF FAIL kathak_ipf_fill_error (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

After the bench and model patches were final, the record run
(``--record``) on the same database gave SIGNOFF PASS and wrote the
configuration's 21 figures to ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 650 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kathak_ipf_fill_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Static drop stayed at 1.49% on VDD and 1.76% on VSS, clock-pin slew at TT
at 38.3 ps, and the DRC deck found nothing in the sampled windows.

The release run (``--release``) at commit 02aed15, on the same database,
compared the committed record::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kathak_ipf_fill_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make ci`` in a fresh clone of 02aed15, with an empty HOME and no
environment, passed in 756 s, the patched copy's lock, design and bench
checks and its model check included.

Rebuild from a clean clone
--------------------------

In the third clean clone of *Whole sign-off runs* (commit 739f51b, build
folder empty, after its ``make signoff``), the checkout was brought to commit
02aed15 and ``make eco-release`` rebuilt release 1.1 from that clone's own
``base_eco``. It took 75.3 minutes, exited with status 0 and changed no
committed file. The route went through the same rounds, pins and nets (79,
130 and 204 nets, 0 markers in round 3), and the final DEF equals this run's
line for line but for its date. Its sign-off compared the committed record,
and every own check and view passed::

    SIGNOFF PASS kathak_ipf_fill_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    clock_report: slow: skew 47.2 ps (limit 80.0), insertion delay 344.1 ps (limit 350.0) over 9415 sinks, see build/checks/fill_error/clock_report_slow.rpt: PASS
    idle_power: 4.4% of the sustained standard-cell power (0.610 of 13.953 mW, typical corner, netlist 6_final.v), limit 15.0%: PASS
    scan_shift_sim: PASS, 9440 flops in 8 chains, 2460 shift cycles
    crossing_hold: fast: margin 0.0 ps, build/checks/fill_error/crossing_hold_fast.rpt: PASS
    views: abstract and pin order of fill_error equal those of base_eco

The run ``fill_error`` of these records was built with the ECO scripts of
commit 3facee7. The commits up to 02aed15 moved a repeated placement loop
into a procedure and dropped two unused lines, and the clean clone's equal
DEF shows that they changed nothing.

Views
-----

``make eco-fill-error-views`` built the GDS, the LEF abstract, the Liberty
models at SS, TT and FF, the netlist, the SPEF and both SDC files of run
``fill_error`` into ``build/views_fill_error/``. Each timing model lies
within 2.9, 3.2 and 3.6 ps of the block at SS, TT and FF, and two ports that
had no arc in release 1.0 (``apb_pwdata[2]``, ``apb_prdata[2]``) now have
one. The abstract and the pin order, written by the same scripts from both
databases, are equal byte for byte::

    cmp build/views_base_eco/kathak_ipf.lef build/views_fill_error/kathak_ipf.lef
    cmp build/views_base_eco/pin_order.rst build/views_fill_error/pin_order.rst
    views: abstract and pin order of fill_error equal those of base_eco

What was not done or not checked
--------------------------------

- The tie cell that held ``apb_prdata[2]`` is disconnected but left in place,
  with its output unconnected. The sweep keeps cells whose outputs had no
  load in the start.
- The repair sessions time nothing after the route. The whole sign-off is
  the timing of the routed ECO.
- The lower first hold reading of the shift session (4.14 ps) was traced in
  release 1.2's record: the ECO's new nets had no wire parasitics, and one
  hold buffer was inserted that the resizer's table does not show.
- No test sees the outcome at the core edge of a clear, which a hand mutant
  showed. The bench may not reach inside the design, and the RTL carries no
  assertion for it.
- The bench counts APB cycles on falling edges, so its 6-cycle read bound can
  fall due after 5 rising edges (inherited from release 1.0's check of
  ``FILL_DROPPED``). The RTL needs about 3.
