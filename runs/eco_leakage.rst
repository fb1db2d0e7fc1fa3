ECO ``leakage`` (release 1.2)
=============================

Run ``leakage`` is release 1.2: standard-cell leakage recovered by changing
the threshold-voltage flavour of cells on the signed-off database of run
``fill_error`` (release 1.1). The kit's three flavours of a cell share their
footprint and pin shapes and differ only in the implant layers, so no cell
moves and no wire, via or fill shape changes. The RTL, the testbench and the
reference model are release 1.1's. ``make eco-leakage`` ran the swap
(``flow/eco_leakage.tcl``) with the script of commit 90b2721, and the flow's
final report and GDS followed.

Swap
----

The swap times mode ``func`` at SS with ``constraints/func.sdc`` (5% OCV,
35 ps setup uncertainty, propagated clocks) and the flow's SPEF of
``fill_error``.
Its start reading equals the sign-off's worst setup slack of release 1.1,
+32.8 ps. It makes two passes, SLVT to LVT and then LVT to RVT. In each, the
candidates are ranked by the leakage that they save at TT (from
``flow/vt_table.py``, which reads the kit's Liberty) divided by the delay
that the swap adds (the cell's stage delay times the kit's delay ratio less
one, and for a register its clock-to-output). They are taken 1,000 at a time,
and a cell is swapped only if the worst slack at its pins, less twice that
cost, is at least +30.5 ps. After each batch the timing is updated, and the
swapped cells on the worst path of any endpoint under its floor, or driving a
pin over 295 ps of slew or a capacitance limit, are undone until none is
left. The floor is +30 ps, or an endpoint's start slack less 1 ps (never
below 0) where it starts lower, and none did.

These cells keep their flavour, each for the reason given in the script:
every cell with an output on the clock network (tree buffers and inverters,
clock gates, the port buffer and the APB padding), the ten flops of the five
two-flop synchronisers, and the scan lockup latch::

    leakage: 10 cells kept (synchroniser)
    leakage: 1341 cells kept (clock_network)
    leakage: 1 cells kept (lockup_latch)
    leakage: 19876 cells may take a slower flavour
    leakage: before: worst setup slack 32.8 ps, TNS 0.0 ps, 5 endpoints under +50 ps
    leakage: SL to L: 5208 candidates
    leakage: L to R: 19836 candidates
    leakage: after: worst setup slack 31.0 ps, TNS 0.0 ps, 70 endpoints under +50 ps

The two passes made 23,874 swaps on 19,407 cells, and 85 swaps were undone
on the way, all in the LVT to RVT pass. The scan flops were swapped too,
which moves the clock report (see Clock below). The swap took 2 minutes 40
seconds on four threads, and the final report and GDS 4 minutes.

.. list-table:: Swaps by unit
   :header-rows: 1

   * - Unit
     - SLVT to LVT
     - LVT to RVT
   * - ``u_filter``
     - 2,316
     - 7,755
   * - ``u_buffer``
     - 896
     - 4,340
   * - ``u_miss``
     - 655
     - 2,023
   * - ``u_tags``
     - 626
     - 1,372
   * - ``u_queue``
     - 588
     - 1,141
   * - ``u_apb``
     - 63
     - 125
   * - top level
     - 24
     - 1,950
   * - total
     - 5,168
     - 18,706

Sign-off
--------

The whole sign-off of run ``leakage`` with ``--record``
(``signoff/kathak_ipf_leakage.toml``) passed at once and wrote the
configuration's rows of ``runs/signoff.csv``::

    PASS  frozen       23 of 23 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  drc          3 of 3 items passed, 854 s
    SIGNOFF PASS kathak_ipf_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run (``signoff run signoff/kathak_ipf_leakage.toml --release``)
at commit 867cf97, whose flow is that of the run, compared the committed
record::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kathak_ipf_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make ci`` in a fresh clone of 17258cd, with an empty HOME and no
environment, passed in 663 s, with the validation of the new configuration.

The ``[frozen]`` table keeps logic, pins, pin order, outline, placement and
the clock tree of ``fill_error``, and the wires, vias and fill of every
layer from M1 to M9, and reports no change in any of them. The goals read
0 cells added, removed or moved, 0 nets routed again, 19,407 cells resized
(at most 19,876, the cells that may be swapped), 2.2489 mW of leakage (at
most 2.2850 mW) and 117.70 mW in all (at most release 1.1's 118.00 mW),
setup at least +30 ps and hold at least +8.7 ps.

Results
-------

Leakage is read twice. Sign-off's figure is at TT with the activity of the
sustained workload and includes the macros, whose views give 128.9 uW each
(2.1913 mW for the 17) that no swap changes. ``scripts/leakage_report.tcl``
reads standard cells alone, from the same state-dependent tables with
OpenSTA's default activity, at TT and at SS.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``fill_error``
     - ``leakage``
     - Source
   * - Leakage at TT, whole block
     - 2.3475 mW
     - 2.2489 mW
     - sign-off, workload
   * - of which standard cells
     - 156.2 uW
     - 57.6 uW (−63.1%)
     - as above, less the macros
   * - Standard-cell leakage at TT
     - 124.20 uW
     - 52.83 uW (−57.5%)
     - ``scripts/leakage_report.tcl``
   * - Standard-cell leakage at SS
     - 887.3 uW
     - 372.1 uW (−58.1%)
     - as above
   * - Macro leakage (TT and SS)
     - 2191.3 uW
     - 2191.3 uW
     - as above
   * - Total power at TT, workload
     - 118.00 mW
     - 117.70 mW
     - sign-off
   * - Idle standard-cell power share
     - 4.4%
     - 3.6%
     - ``scripts/idle_power``
   * - SLVT, LVT, RVT share of 38,880 cells
     - 16.7%, 39.4%, 43.9%
     - 3.4%, 4.5%, 92.0%
     - ``scripts/vt_share.tcl``
   * - Setup at SS, TT, FF, ``func``
     - +32.8, +218.9, +276.1 ps
     - +31.0, +195.0, +262.7 ps
     - sign-off
   * - Setup at SS, TT, FF, ``shift``
     - +4.57, +4.68, +4.74 ns
     - +4.51, +4.66, +4.73 ns
     - sign-off
   * - Hold at SS, TT, FF, both modes
     - +20.0, +13.4, +8.7 ps
     - +38.0, +22.7, +12.6 ps
     - sign-off
   * - TNS, every mode and corner
     - 0
     - 0
     - ``scripts/timing_summary.tcl``
   * - Setup endpoints under +50 ps at SS
     - 5
     - 70
     - as above
   * - Worst signal slew at SS
     - 297.8 ps
     - 297.5 ps
     - sign-off
   * - Clock skew and insertion delay at SS
     - 47.2 ps, 344.1 ps
     - 46.9 ps, 343.7 ps
     - ``scripts/clock_report.tcl``
   * - Clock skew and insertion delay at FF
     - 27.4 ps, 225.8 ps
     - 27.4 ps, 225.7 ps
     - as above
   * - Port-register skew at SS
     - 19.7 ps
     - 19.8 ps
     - sign-off
   * - Hold buffers
     - 5.95%
     - 5.95%
     - ``scripts/hold_buffers.tcl``
   * - Nets routed again
     - 
     - 0
     - sign-off, ``frozen``

Hold rises everywhere, because the data paths are slower and no clock cell
changed. The worst hold at FF moves from ``fill_data_q[208]`` to
``fill_data_q[161]``, both on the south fill port. The 70 endpoints under +50
ps are the filter's and the buffer compare's, which the swap filled up to
its floor. The own timing readings (``scripts/timing_summary.tcl``, one
session a mode and corner) differ from sign-off's by up to 10 ps of setup at
TT and 1.6 ps of hold at FF, because sign-off writes its own port
constraints; the table gives sign-off's wherever it has them.

Clock
-----

The clock network's cells are unchanged, and ``frozen`` finds the clock tree
equal. The clock report is not: 522 of its lines differ from release 1.1's,
by at most 0.9 ps, and skew and insertion delay fall by 0.3 and 0.4 ps at
SS. The cause is the scan flops. The RVT ``SDFHx1`` has a clock pin of
0.448 fF at SS against the LVT one's 0.462 fF, so each leaf net is a little
lighter and its buffer a little faster. Keeping the flops in LVT would keep
the report equal but cost about a third of the saving: the first trial of
the swap, with every register kept, brought standard-cell leakage at TT down
by 39.2% (OpenSTA's default activity), under the 40% target. The item stays
listed in ``tb/pending``.

Shift hold reading
------------------

Release 1.1's shift-mode repair session read +4.14 ps of hold before its
repair and +10.95 ps after it, at another endpoint, and its resizer table
counted no buffer. A probe session ran the same steps again on the same
database (``6_eco_function.odb``) and listed the cells before and after the
repair::

    diff: instances before repair 42792
    diff: instances after repair 42793
    diff: new cell u_apb/u_config_sync/hold10218 (HB4xp67_ASAP7_75t_R) at 163673 98955 status PLACED pins A=u_apb/u_config_sync/_018_ Y=u_apb/u_config_sync/net10217

The resizer did insert one hold buffer, on the request flop's output, and
that alone lifts ``u_request_sync/sync_first_stage/D`` from +4.14 to +44.1
ps. The second figure (+10.95 ps at ``word_distance[5]/SI``) comes from the
parasitics. ``read_spef`` after ``estimate_parasitics`` leaves every net that
the SPEF does not hold, the ECO's new ones, with no wire at all
(``Wire capacitance: 0.000`` on ``error_clear_pending`` QN), and the resizer
then estimates a wire for the nets that it visits (0.485 fF on the same net
after the repair). The annotation counts show it: 243 unannotated drivers
after ``read_spef``, 239 after the repair, the four missing ones being the
QN pins of the new flops. A fresh session on the final database at FF alone
reads +44.39 and +12.65 ps at the two endpoints, near the second reading.
Stale timing totals and a mix of corners were ruled out: every reading came
from the fast corner, and ``report_worst_slack`` equalled ``find_timing_paths``
at every step. Release 1.1's record now says so.

Views and own checks
--------------------

``make eco-leakage-checks`` ran release 1.1's own checks on the database of
run ``leakage`` (the idle power, reset and scan scripts from the patched copy
of release 1.1) and the comparison with ``fill_error``. All passed::

    clock_report: slow: skew 46.9 ps (limit 80.0), insertion delay 343.7 ps (limit 350.0) over 9415 sinks, ...: PASS
    clock_report: fast: skew 27.4 ps (limit 80.0), insertion delay 225.7 ps (limit 350.0) over 9415 sinks, ...: PASS
    vt_share: SLVT 3.4% of 38880 standard cells, limit 25.0% (LVT 4.5%, RVT 92.0%): PASS
    hold_buffers: 5.95% of the standard-cell area (4011 buffers, 409.2 of 6881.4 um2), limit 10.0%: PASS
    idle_power: 3.6% of the sustained standard-cell power (0.491 of 13.592 mW, typical corner, netlist 6_final.v), limit 15.0%: PASS
    reset_x_sim: rtl: 0 of 258 control-output samples unknown after reset: PASS
    reset_x_sim: 6_final.odb: 0 of 258 control-output samples unknown after reset: PASS
    scan_shift_sim: PASS, 9440 flops in 8 chains, 2460 shift cycles
    crossing_hold: fast: margin 0.0 ps, build/checks/leakage/crossing_hold_fast.rpt: PASS
    leakage_compare: TT leakage fell 57.5%, SS 58.1%, target 40.0%: PASS

Hold of the crossings in ``shift`` rose to +28.4 ps (APB to core), +33.9 ps
(core to APB) and +100.5 ps (``scan_out[7]``) at FF, from +12.4, +24.8 and
+81.1 ps (*KATHAK-IPF integration notes*, section Release 1.2). ``make
eco-leakage-views`` wrote the views, with each Liberty model within 3.4 ps
of the block at its 50 port figures, and found the LEF abstract and the pin
order equal to release 1.0's::

    views: abstract and pin order of leakage equal those of base_eco

The first comparison read no slew, capacitance or fanout violations because
its report capture was wrong and always empty. Once mended, the count was
seen to work on a 100 ps slew limit (35,796 violations,
``make check-timing-summary-fails``), and the comparison was run again.

Releases 1.0 and 1.1
--------------------

Release 1.1's configuration, run again at commit 7e1288b on the database of
``fill_error`` with the rows of release 1.2 in ``runs/signoff.csv`` and
``tb/pending`` present, still passes against its record::

    SIGNOFF PASS kathak_ipf_fill_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

Rebuild from a clean clone
--------------------------

The chain ran once in a clean clone with an empty build folder, one step
after another on eight threads, beside this release's other runs, in 247
minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Step
     - Commit
     - Minutes
     - Verdict
   * - ``make signoff``
     - 163d76b
     - 124
     - SIGNOFF PASS against the record (29 checks), own checks and views
       pass; DEF of ``base_eco`` equal to the signed-off one
   * - ``make eco-release``
     - 163d76b
     - 81
     - SIGNOFF PASS against the record (30 checks), own checks and views
       pass; DEF of ``fill_error`` equal to the signed-off one
   * - ``make eco-leakage-release``
     - 43b5a9c
     - 42
     - SIGNOFF PASS against the record (30 checks), own checks, comparison
       and views pass; swap list and DEF of ``leakage`` equal to the
       signed-off ones

The third step ran after ``git pull`` to 43b5a9c, whose flow for releases
1.0 and 1.1 is that of 163d76b: the commits between add only release 1.2's
files, its rows of ``runs/signoff.csv``, ``tb/pending``, the Makefile's
include and CI line, and documents. The GDS of ``leakage`` differs
from the signed-off one only in the stream's date in its header.

What failed or went unchecked
-----------------------------

- The clock report is not equal to release 1.1's (522 lines, at most 0.9 ps),
  for the reason above. Listed in ``tb/pending``.
- The swap reads setup in ``func`` at SS only. Hold, the other corners and
  ``shift`` were read afterwards, by ``scripts/timing_summary.tcl`` and by the
  whole sign-off, and all gained.
- ``scripts/leakage_report.tcl`` uses OpenSTA's default activity, not the
  workload's, so its fall (57.5%) is lower than sign-off's (63.1%).
- The resizer's table does not count the hold buffers that it inserts in
  this build of OpenROAD, so a cell count read from a repair log can be
  short.
- DRC ran on the windows that ``signoff`` samples, as for release 1.0.
- The flow's SPEF of ``fill_error`` and ``leakage`` names the pins of the two
  ``FILL_ERROR`` synchroniser flops, which release 1.1's ECO created, so that
  OpenSTA does not find them (STA-1648 and STA-1650). The own scripts
  therefore time their two output nets without wires and their data, clock,
  scan-enable and scan-in nets with part of them
  (``report_parasitic_annotation``). The same happens when an own session
  reads sign-off's SPEF, so the cause is how the database names the ECO's
  cells, not the extraction. Sign-off's own timing logs show no such
  warning. Both flops are kept by the swap. The own scripts now match every
  name of the SPEF and stop on any that they cannot match (*SPEF reading of
  the own scripts*, sections Cause and Figures read again).
