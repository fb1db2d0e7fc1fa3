ECO ``spare`` (spare cells, not released)
=========================================

Run ``spare`` adds 895 spare cells and 293 tie cells in free sites of the
signed-off database of run ``leakage`` (release 1.2), for a later fix in metal
only. ``make eco-spare`` plans the clusters (``flow/spare_plan.py``), inserts
the cells and routes the tie nets (``flow/eco_spare.tcl``), then writes the
final report and GDS. The RTL, testbench and reference model are release
1.1's.

The run routed clean, but its whole sign-off gave SIGNOFF FAIL: the router
rerouted 595 nets, with new vias and wires on M4 to M6 (clock nets among
them), and setup at SS fell from +31.0 to +29.3 ps, under the floor of
+30 ps. The spare cells are in no release. The fix named below was not made,
and the stage is outside ``make signoff`` and CI. Its scripts
(``eco/spare.mk``, ``eco/spare_checks.mk``, ``flow/spare_plan.py``,
``flow/eco_spare.tcl``, ``scripts/spare_report.tcl``, ``scripts/spare_pick``)
and its ECO guide, *KATHAK-IPF release 1.3 spare cells*, run and stand at
commit f428946.

Plan
----

``spare_plan: 43 clusters, 895 spares, 293 tie cells: nand2 172, nor2 129,
inv 172, ao21 43, oa21 86, ao22 43, xor2 43, buf 86, dff 121``, 2.30% of
release 1.2's 38,880 cells. The spare report on the final database passes
all 16 of its checks::

    spare_report: floating inputs: 0 of 1989 spare inputs: PASS
    spare_report: distance nor2: worst 23.71 um (scan_en_buffer), 0 logic cells beyond 25.0 um: PASS
    spare_report: distance oa21: worst 23.65 um (...line\[16\]$_DFF_P_), 0 logic cells beyond 25.0 um: PASS
    spare_report: registers: worst 21.71 um (...line\[22\]$_DFF_P_) to a spare flop, 0 registers beyond 25.0 um: PASS
    spare_report: leakage TT: spares and tie cells 0.6905 uW, 1.30% of the standard cells, 0 figures missing: PASS
    spare_report: leakage SS: spares and tie cells 7.9143 uW, 2.08% of the standard cells, 0 figures missing: PASS

The worst distance of each logic type lies between 22.5 and 23.7 um.
The trial on release 1.1's change (its 35 added cells at their places in
``fill_error``, by ``scripts/spare_pick``) placed all of them:
``spare_pick: 35 of 35 needs within 25.0 um``. The pick was seen to fail on a
full adder (no recipe) and at a limit of 1 um (0 of 35).

.. image:: layout_spares.png

``runs/layout_spares.png`` (``flow/spare_picture.py`` from the run's GDS)
marks gates red, flops blue and tie cells green, with the cluster numbers.

Routing
-------

Three attempts stopped before routing: a layer range of M2 to M3 stopped
global routing at the macro pins on M4 (GRT-0029), the detailed router takes
no layer options (DRT-0509), and ``set_routing_layers`` before it stopped on
nets with wires above M3 (DRT-0415). The stage now routes on the design's
layers. Its first round stopped with DRT-1231 on the SI pin of a filter flop,
and the second, with the wires of 87 nets around that flop removed, ended
with 0 markers after 514, 401, 398 and 44 violations in its first iterations.

Most of those violations were M2 shorts (289 in the first iteration). The
scan flop ``SDFHx1`` and ``XOR2x1`` have pins and obstructions on M2, and the
plan placed them in free sites under release 1.2's routed M2 wires. The router
cleared each short by rerouting the existing net, so 595 nets changed
against the 293 tie nets intended, and some of them climbed to M4 to M6.

The fix is in the plan: groups holding a master with M2 shapes must go only
where no routed M2 wire or via lies over the row. A first version of that
rule took over half an hour on the 128,799 M2 shapes, because it tested every
shape against every row, and it was stopped; it needs a row index before it
can run.

Before and after
----------------

Own readings (``make eco-spare-compare``), one session a mode and corner;
sign-off's figures where named.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``leakage``
     - ``spare``
   * - Standard cells
     - 38,880
     - 40,068 (895 spares, 293 ties; fill not counted)
   * - Standard-cell leakage, TT / SS (default activity)
     - 52.83 / 372.11 uW
     - 53.52 / 380.08 uW
   * - Leakage and power under the workload (sign-off)
     - 2.2489 / 117.696 mW
     - 2.2496 / 117.697 mW
   * - Setup, ``func`` SS / TT / FF
     - +31.0 / +185.1 / +266.0 ps
     - +29.3 / +185.1 / +266.3 ps
   * - Hold, ``func`` SS / FF
     - +38.0 / +11.8 ps
     - +38.0 / +11.8 ps (sign-off: +12.0 at FF)
   * - Setup endpoints under +50 ps at SS
     - 70
     - 75
   * - Worst slew at SS
     - 297.5 ps
     - 296.0 ps
   * - Clock skew / insertion at SS
     - 46.9 / 343.7 ps
     - 46.8 / 343.9 ps (547 lines differ, at most 0.6 ps)
   * - Nets rerouted, layers touched (sign-off)
     - 
     - 595, M1 to M6 (frozen M4, V3 to V5, M5, M6 fail)

Sign-off
--------

``signoff run signoff/kathak_ipf_spare.toml`` on run ``spare``::

    FAIL  frozen       13 of 19 items passed, 63 s
    FAIL  goals        12 of 14 items passed, 0 s
    SIGNOFF FAIL kathak_ipf_spare (not signed off): 27 passed; failed: frozen, goals, record

Everything else passed, equivalence, netlist structure, placement, DRC and LVS
among it, with the 121 spare flops in the netlist. The frozen check counts
``cells_added`` 1188, ``cells_removed`` 0 and ``cells_moved`` 0, so the fill
under the spares is not counted as removed. The two failed goals are
``nets_rerouted`` (595, at most 353) and ``setup_slack_ns`` (0.02931, at
least 0.030). No record was written, and ``--release`` was not run.

Own checks
----------

On run ``spare``: clock report at SS and FF, hold buffers (5.84%), idle power
(3.6%), reset X on the RTL and the final database, scan shift on the final
netlist (9,440 flops in 8 chains, the 121 spare flops left out by name) and
crossing hold in ``shift`` at SS, TT and FF passed. The comparison with
release 1.2 fails on setup (+29.3 ps) and on the clock report, whose lines
differ by at most 0.6 ps where the rerouted clock nets changed. Release 1.2's
configuration still passes against its record on the rebuilt ``leakage``
(SIGNOFF PASS, record 23 of 23).

Not run or unchecked: the views of run ``spare`` (LEF and pin order against
release 1.0's), the failing-input runs of the spare report
(``check-spare-floating-fails``, ``check-spare-register-fails``), the chain
``make signoff`` from a clean clone and its ``make -n`` listing, and the
release and record runs.
