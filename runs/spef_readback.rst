SPEF reading of the own scripts
===============================

The own timing scripts read the flow's SPEF of a run into OpenSTA on the
run's final database: ``scripts/clock_report.tcl`` (with ``-spef``),
``scripts/crossing_hold.tcl``, ``scripts/timing_summary.tcl``,
``scripts/timing_model.tcl`` and ``scripts/window_power.tcl``, which
``scripts/idle_power`` runs once for each window. On runs ``fill_error``
(release 1.1) and ``leakage`` (release 1.2) they matched every name of the
file except those of the two ``FILL_ERROR`` synchroniser flops that release
1.1's ECO added and of the flops' two output nets. Every one of them now
reads the SPEF through ``read_parasitics`` in ``scripts/parasitics.tcl``,
which matches every name and stops the script on a name or a routed net
that it cannot match. Both runs' own checks and timing models were read
again from their signed-off databases, and no database was rebuilt.

Cause
-----

The flow writes both flops exactly as it writes the older synchronisers,
with plain dividers and an escaped ``$``::

    *DIVIDER /
    *DELIMITER :
    *BUS_DELIMITER []
    *41060 u_apb/u_config_sync/u_request_sync/sync_first_stage\$_DFF_P_
    *137849 u_apb/u_config_sync/u_fill_error_sync/sync_first_stage\$_DFF_P_
    *137850 u_apb/u_config_sync/u_fill_error_sync/q\$_DFF_P_
    *39994 u_apb/u_config_sync/u_fill_error_sync/q\$_DFF_P__QN

The own scripts read the database flat (``hasHierarchy`` is 0), so each
cell's name is its whole path, but the database keeps the module instances
of the synthesised hierarchy: ``u_apb``, ``u_apb/u_config_sync`` and the four
older synchronisers below it. The ECO placed its cells in the top module
under flat names and made no module instance ``u_fill_error_sync``. The
exact lookups find the new flop, while the walk through the module
instances does not find its parent, and the net lookup (which walks) fails::

    find_instance u_apb/u_config_sync/u_fill_error_sync/q$_DFF_P_       u_apb/u_config_sync/u_fill_error_sync/q$_DFF_P_
    findModInst u_apb/u_config_sync/u_request_sync: _8063b73328560000_p_odb__dbModInst
    findModInst u_apb/u_config_sync/u_fill_error_sync: NULL
    find_net  u_apb/u_config_sync/u_request_sync/_1_                u_apb/u_config_sync/u_request_sync/_1_
    find_net  u_apb/u_config_sync/u_fill_error_sync/q$_DFF_P__QN     not found

OpenSTA's SPEF reader resolves a name one divider at a time through the
module instances (``u_apb``, then ``u_config_sync`` below it) and looks the
last part up under the module instance's path. Failing that, it tries the
whole name once more with every divider escaped, as a flat name in the top
module. The older synchronisers' flops are found the first way. The ECO's
are found neither way, because the walk stops at ``u_apb/u_config_sync`` and
the database holds no name ``u_apb\/u_config_sync\/u_fill_error_sync\/...``.
Reading the SPEF of ``fill_error`` gives 110 warnings, 10 of STA-1648 (each
pin of both flops) and 100 of STA-1650 (the two output nets, and the flops'
names where the reader falls back to a net), for example::

    [WARNING STA-1650] .../fill_error/6_final.spef line 2236114, net u_apb/u_config_sync/u_fill_error_sync/q$_DFF_P__QN not found.
    [WARNING STA-1648] .../fill_error/6_final.spef line 2236118, instance u_apb/u_config_sync/u_fill_error_sync/q$_DFF_P_:QN not found.
    [WARNING STA-1648] .../fill_error/6_final.spef line 2235444, instance u_apb/u_config_sync/u_fill_error_sync/sync_first_stage$_DFF_P_:D not found.

``report_parasitic_annotation`` then counts 211 unannotated drivers, the two
``QN`` pins among them, and 5 partially unannotated ones: the APB tree leaf
``clkbuf_2_2__f_apb_pclk`` and the drivers of the flops' data, scan-enable and
scan-in nets.

The 190 clock-tree names that hold an escaped divider in the database
(``clknet_leaf_8_u_buffer\/slot_clk``) are written with ``\/`` and are found
as flat names. Sign-off extracts its own SPEF from its copy of the layout,
in which those names are plain, declares ``*DIVIDER |``, and sets OpenSTA's
path divider to the file's divider around ``read_spef``, so that every name
is looked up whole::

    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /

Its timing sessions of release 1.2 load 39,966 nets and report no
unannotated one. An own session that reads sign-off's SPEF with the default
divider walks the names again, which is why it showed the same warnings.

Reading
-------

``read_parasitics SPEF`` takes these steps:

1. It lists every cell and net whose name holds a plain divider and whose
   path does not lead through module instances of the database. On
   ``fill_error`` and ``leakage`` these are the two flops and their two
   output nets; ``base`` and ``base_eco`` have none.
2. It gives them escaped dividers, which the reader's last lookup finds,
   reads the SPEF, and gives them their names back, so that every report
   prints the names that it printed before.
3. It keeps the reader's output (``sta::redirect_string_begin`` and
   ``sta::redirect_string_end``) and stops the script with exit status 2 on
   any warning or error, naming up to ten unmatched objects.
4. It stops the script as well if ``report_parasitic_annotation`` lists a
   partially unannotated driver, an unannotated driver whose net has a
   second pin, or a count that differs from its list.

The 209 unannotated drivers left on each of the four runs are 26 unused
input ports, 6 unused outputs of the queue's macro, 176 dummy clock loads
and one tie output, none of them on a net with a second pin. The procedure
reads the SPEF in about 10 s.

Each script's arguments and report lines are those it had.
``scripts/timing_summary.tcl`` takes one more option, ``-margin PS``, which
appends lines after the existing ones (see Setup margin by unit).
``flow/leakage_compare.py`` reads the new reports unchanged, and with release
1.2's leakage reports it writes the same summary except for the hold figures
and clock lines given below.

Failing input
-------------

``make RUN=fill_error check-spef-read-fails`` writes a copy of the run's SPEF
in which the name map calls ``u_request_sync``'s first flop
``sync_first_stage$_DFF_P__renamed``, and runs the crossing check at FF on
it. The check stops and the target passes::

    crossing_hold: 23 warnings reading build/checks/spef_fails/renamed.spef, not matched: instance u_apb/u_config_sync/u_request_sync/sync_first_stage$_DFF_P__renamed:SI, net u_apb/u_config_sync/u_request_sync/sync_first_stage$_DFF_P__renamed, ...
    make exit status 0

A probe session with step 2 left out stops on the original fault in the
same way::

    unfixed: 110 warnings reading .../fill_error/6_final.spef, not matched: net u_apb/u_config_sync/u_fill_error_sync/q$_DFF_P__QN, net u_apb/u_config_sync/u_fill_error_sync/sync_first_stage$_DFF_P__QN, ...

Figures read again
------------------

Each figure was read by the same script, on the same database and SPEF, with
the old reading (the reports of the releases' own checks and comparison)
and with ``read_parasitics``. Hold is the worst endpoint of the mode and
corner, in ps.

.. list-table:: Figures that moved
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``fill_error`` before
     - ``fill_error`` after
     - ``leakage`` before
     - ``leakage`` after
   * - Hold ``func`` SS, TT
     - +20.0, +13.4
     - +20.0, +13.4
     - +39.3, +23.3
     - +38.0, +22.7
   * - Hold ``shift`` SS, TT, FF
     - +38.4, +21.1, +12.4
     - +38.4, +21.1, +12.6
     - +39.3, +23.3, +13.8
     - +38.0, +22.7, +13.6
   * - Hold endpoints under +50 ps, ``func`` SS, FF
     - 5,665, 9,397
     - 5,663, 9,397
     - 18, 7,723
     - 17, 7,724
   * - Hold endpoints under +50 ps, ``shift`` SS, FF
     - 46, 134
     - 44, 134
     - 9, 119
     - 8, 120
   * - Crossing ``apb_pclk`` to ``clk``, SS, TT, FF
     - +61.6, +31.9, +12.4
     - +62.1, +32.2, +12.7
     - +103.1, +54.3, +28.4
     - +103.7, +54.8, +28.7
   * - Crossing ``clk`` to ``apb_pclk``, SS, TT, FF
     - +58.6, +40.2, +24.8
     - +60.0, +40.4, +24.0
     - +88.2, +56.6, +33.9
     - +90.0, +57.0, +33.3
   * - Latest APB sink, SS, TT, FF
     - 326.5, 251.0, 208.7
     - 327.3, 251.7, 209.3
     - 326.5, 251.0, 208.7
     - 327.2, 251.6, 209.2
   * - APB flops after the core's mean latency (midway), SS, TT, FF
     - 11.3, 4.8, 0.1
     - 11.5, 4.9, 0.2
     - 11.5, 4.9, 0.2
     - 11.7, 5.1, 0.3
   * - Slowest APB clock-pin slew, SS, TT, FF
     - 19.4, 15.1, 13.8
     - 20.5, 15.8, 14.1
     - 19.4, 14.9, 13.6
     - 20.3, 15.7, 14.0
   * - Model's ``apb_pclk`` late clock-tree delay, rise, SS, TT, FF
     - 305.3, 235.3, 196.1
     - 306.1, 235.9, 196.6
     - 305.3, 235.3, 196.0
     - 306.0, 235.9, 196.6

The mean APB latency moves by 0.2 ps at every corner, and the model's late
fall figure by the same 0.5 to 0.7 ps as its rise. The clock reports of the
two runs at SS now differ in 524 lines, where they differed in 522, by at
most 0.9 ps as before.

The APB leaf that drives the two flops (``clkbuf_2_2__f_apb_pclk``) now
carries the wires to their clock pins, so every flop on it takes the clock
later, and the flops' data, scan-enable and scan-in nets carry their wires
too. Hold of paths launched on that leaf rises, hold of paths captured on it
falls, and hold into the new flops moves either way by up to 1.8 ps. Release
1.2's worst hold at SS and TT, at
``u_apb/u_config_sync/u_fill_dropped_sync/sync_first_stage$_DFF_P_/SI`` on
that leaf, now reads +38.0 and +22.7 ps, sign-off's figures, where it read
+39.3 and +23.3 ps.

These figures did not move on either run: setup, TNS and the setup endpoints
under +50 ps in every mode and corner, hold in ``func`` at FF, the worst
signal slew, the slew, capacitance and fanout violations (0), the
``scan_out[7]`` crossing, every core-clock line of the clock report (skew
47.2 and 46.9 ps, insertion delay 344.1 and 343.7 ps at SS), the idle
standard-cell power share (4.4% and 3.6%, the sustained window's power up by
0.04 uW), the 50 reference figures of each timing model, and each model's
worst difference from the block (2.9, 3.2 and 3.6 ps on ``fill_error``, 2.9,
2.9 and 3.4 ps on ``leakage`` at SS, TT and FF). Every re-read check passes.

Setup margin by unit
--------------------

``scripts/timing_summary.tcl ... -margin 50`` counts the setup endpoints
under +50 ps by the unit of the endpoint's cell and of the path's start, the
unit being the top-level instance whose name prefixes the cell's name. Port
registers and other cells outside a unit count as top, and ports as port.
The figures are at SS in ``func``, with the worst slack of each group in ps.

.. list-table:: Endpoints under +50 ps by endpoint unit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - ``fill_error``
     - Worst
     - ``leakage``
     - Worst
   * - ``u_filter``
     - 0
     - 
     - 46
     - +31.2
   * - ``u_buffer``
     - 5
     - +32.8
     - 10
     - +31.0
   * - ``u_queue``
     - 0
     - 
     - 10
     - +33.9
   * - ``u_miss``
     - 0
     - 
     - 2
     - +34.5
   * - ``u_probe_gate``
     - 0
     - 
     - 1
     - +38.3
   * - top
     - 0
     - 
     - 1
     - +44.0
   * - total
     - 5
     - +32.8
     - 70
     - +31.0

.. list-table:: Endpoints under +50 ps by path, start unit to endpoint unit
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - ``fill_error``
     - ``leakage``
     - Worst in ``leakage``
   * - ``u_tags`` to ``u_filter``
     - 0
     - 46
     - +31.2
   * - top to ``u_buffer``
     - 5
     - 10
     - +31.0
   * - ``u_queue`` to ``u_queue``
     - 0
     - 9
     - +33.9
   * - ``u_queue`` to ``u_probe_gate``
     - 0
     - 1
     - +38.3
   * - top to ``u_queue``
     - 0
     - 1
     - +37.4
   * - ``u_miss`` to ``u_miss``
     - 0
     - 1
     - +34.5
   * - port to ``u_miss``
     - 0
     - 1
     - +38.6
   * - top to top
     - 0
     - 1
     - +44.0

The 46 ``u_filter`` endpoints are the enable pins of the entries' clock
gates and of the pointer gate's copies, all from ``u_tags/miss_line[37]``.
The ``u_buffer`` ones are ``alloc_slot[0]`` to ``alloc_slot[5]`` from the
port register ``fill_id_q[0]``, and ``compare_slot[0]`` to
``compare_slot[2]`` and ``compare_error`` from the port registers
``fetch_req_line_q``. The ``u_queue`` ones are ``in_flight``, ``scan`` and
``scanned`` flops from ``u_queue/scan[4]`` and ``u_queue/head[0]``, and one
from ``ret_id_q[4]``. ``u_probe_gate``'s enable comes from
``u_queue/scan[1]``, ``u_miss/order_tail[4]`` from the port
``l2_req_ready``, and the top endpoint is ``enq_ready`` from ``ret_id_q[4]``.
In ``fill_error`` the five are ``compare_slot[0]`` and ``alloc_slot[0]`` to
``alloc_slot[3]`` of ``u_buffer``, from the same port registers.

What was not done or not checked
--------------------------------

- The idle power was read again by ``scripts/window_power.tcl`` on the two
  windows' VCD files that each run's own check had written, not by a new
  run of ``scripts/idle_power``, which would replay the workload again. The
  share is the same quotient of the two windows' standard-cell power.
- The ECO scripts of the flow read the SPEF with a plain ``read_spef``
  (``flow/eco.tcl``, ``flow/eco_patch.tcl``, ``flow/eco_patch_shift.tcl`` and
  ``flow/eco_leakage.tcl``), so release 1.2's swap read ``fill_error``'s SPEF
  with the two flops' nets partly unannotated. Its start reading equals
  sign-off's worst setup slack, and both flops were kept.
- The renaming covers names whose dividers are all plain. A cell or net
  with both plain and escaped dividers below a missing module instance is
  not renamed and stops the script.
- ``make eco-fill-error-checks`` runs ``scripts/idle_power`` from the patched
  copy of the sources, whose scripts are copied by
  ``make eco-fill-error-src``. Until that target runs again, the copy reads
  the SPEF the old way.
- *ECO leakage (release 1.2)*, section Results, gives the 70 endpoints under
  +50 ps as the filter's and the buffer compare's. The table above places
  14 of them elsewhere (``u_queue``, ``u_miss``, ``u_probe_gate`` and top).
