Whole sign-off runs
===================

First whole run (run ``r2``)
----------------------------

The first whole run of ``signoff run signoff/kathak_ipf.toml -D run=r2`` was
made on the routed GDS of run ``r2`` (second tree, commit a10b9d7 for the
flow), in both modes at SS, TT and FF with extracted parasitics. The verdict
was ``SIGNOFF FAIL``. Most of the failing checks failed only on stale rows of
``signoff/pending``, which named misses of the first session that this layout
no longer has (``nothing fails under the pending row ...: remove the row``).
The checks that found a miss of the layout were these:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Miss
     - Cause
   * - slack
     - hold in ``shift`` at every corner, worst -250.4 ps at SS, 9 endpoints
       from ``u_apb/u_config_sync/request`` to the core's request
       synchroniser, and -161.4 ps from the last APB flop of chain 7 to
       ``scan_out[7]``
     - both clocks come from one source in ``shift``, and the APB tree
       (56 ps mean latency at SS) is 284 ps shorter than the core's (340 ps)
   * - clocks
     - clock-pin slew 95.9 ps at TT (limit 60) on 916 of 9,435 pins
     - the direct-drive ``ICGx4`` gates of the 16 miss entries (46 flops
       each), the 4 miss queue slots and 2 buffer slots, with their routed
       wires
   * - record
     - no row in ``runs/signoff.csv``
     - no whole run had been recorded

The function mode met setup and hold at every corner:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - func SS
     - +27.3
     - +18.2
     -
   * - func TT
     - +205.7
     - +8.3
     -
   * - func FF
     - +278.7
     - +2.2
     -
   * - shift SS
     - +4,539.7
     - -250.4
     - missed
   * - shift TT
     - +4,669.7
     - -194.5
     - missed
   * - shift FF
     - +4,736.6
     - -169.4
     - missed

Other figures of the run: router violations 0, DRC 0 (30,988 markers in the
16 rules that stock blocks also break, which sign-off does not judge; the deck
ran on 47 of the die's 234 windows), LVS and antenna clean, static IR drop
1.76% (12.3 mV), power 117.6 mW on the workload (106.9 mW of it the macros'
own figures), clock skew 51.1 ps and port skew 21.8 ps as sign-off measures
them, mean core clock arrival 340.0 ps at SS. Coverage 100% of lines and
branches, mutants 93.3% and 90.0% in control logic. The bench passed on the
synthesised and the final netlist (gatesim), and the final netlist was proved
equal to the synthesised one with ``scan_en`` at 0.

Run ``r2``'s tree was built with the clock ports driven by ``BUFx12`` in the
SDC, which the ``sdc`` check of the early run had failed; this whole run read
the corrected SDC (``BUFx2``), so its clock latency is that of a tree built
for a stronger driver.

The fixes are in the flow. ``flow/apb_clock_delay.tcl`` delays the APB clock
to the core's mean latency (the tree step runs it, and the post-route repair
stage applies it to a tree built without it), and the post-route repair
stage swaps every clock gate whose flops see more than 70 ps of slew at SS for
``ICGx8DC_ASAP7_75t_SL``.

Whole run on run ``r3``
-----------------------

The second whole run, ``signoff run signoff/kathak_ipf.toml -D run=r3``, was
made on the routed GDS of run ``r3`` (third tree, commit 9222c0c for the
flow). Its verdict was ``SIGNOFF FAIL``, again with most failing checks
failing only on the stale rows of ``signoff/pending``, which have since been
replaced by the three rows below. The misses of the layout:

- ``slack``: hold in ``shift``, -208.9 ps at SS, -172.4 ps at TT and
  -155.8 ps at FF, on the same 9 crossing endpoints and ``scan_out[7]`` as in
  run ``r2``. The APB tree's mean latency is 55.4 ps at SS against the core's
  301.2 ps.
- ``clocks``: clock-pin slew 101.1 ps at TT on 1,058 of 9,435 clock pins,
  behind the same direct-drive gates.
- ``record``: no recorded whole run.

.. list-table:: Slack of run ``r3`` with extracted parasitics
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - func SS
     - +26.1
     - +27.1
     -
   * - func TT
     - +188.6
     - +13.7
     -
   * - func FF
     - +259.5
     - +3.9
     -
   * - shift SS
     - +4,522.8
     - -208.9
     - missed
   * - shift TT
     - +4,652.6
     - -172.4
     - missed
   * - shift FF
     - +4,723.5
     - -155.8
     - missed

Other figures: router violations 0; DRC 0 on 47 of 234 windows (31,049
markers in the rules that stock blocks break too); LVS and antennas clean;
IR drop 1.76% (12.3 mV); power 117.4 mW on the workload, 106.9 mW of it the
macros' stated figures and 5.6 mW the clock; clock skew 36.5 ps and port
skew 20.3 ps as sign-off measures them; 38,692 placed cells, 57.9%
utilization. The bench, coverage (100% lines and branches), mutants (93.3%,
90.0% in control), gatesim on both netlists, equivalence, the RTL-to-netlist
comparison, structure, crossings and the size check passed.

The project's clock report on the same database with the flow's SPEF gives a
skew of 39.4 ps and an insertion delay of 346.9 ps at SS (32.6 ps and
230.2 ps at FF), within both limits; the routed clock wires came out faster
than the placement estimate of the tree step (366.6 ps).

Post-route repair of run ``r3``
-------------------------------

``make eco-only RUN=r3`` applies the fixes of both whole runs to run ``r3``'s
routed database, with the final report's SPEF::

    apb clock: mean latency 59.8 ps against the core's 324.8 ps, 14 delay buffers
    eco: 133 clock gates became ICGx8DC_ASAP7_75t_SL
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: 451 nets rerouted

The first attempt rerouted only the nets of the 162 new, resized or moved
cells. Its detailed route went from 6,387 markers to 833 and then stopped on
a flop next to a resized gate, whose nets had kept their wires::

    [ERROR DRT-1231] Pin u_filter/g_entry\[63\].line\[0\]$_DFF_P_/SI does not have access point

The second attempt also rerouted the nets of every cell within 2 um of a
changed one (12,333 cells, 15,221 nets). Its route went from 12,255 markers
to 920 and stopped on the same pin::

    [ERROR DRT-1231] Pin u_filter/g_entry\[63\].line\[0\]$_DFF_P_/SI does not have access point

Cause of DRT-1231
~~~~~~~~~~~~~~~~~

The repair was run again up to its detailed placement (run ``r3_eco_cause``)
and the flop and its neighbours were read from the database. No cell within
1 um of the flop had been added, resized or moved, and ``check_placement``
was clean. The flop's own nets differed: its data, clock and scan-enable nets
were among those rerouted, while its scan-in net ``u_filter/_03705_`` kept
its old wire::

    SI  net u_filter/_03705_     wire yes
    D   net net5164              wire none
    CLK net u_filter/g_entry\[63\].entry_clk  wire none
    SE  net net10535             wire none

The pin that the router could not reach is the one pin of the cell whose
net kept its wire while the cell's other nets were routed anew. The repair
now reroutes every net of each cell on a rerouted net, one level out from
the changed cells, and no longer the nets of cells that are merely near.

With that change ``make eco-only RUN=r3`` rerouted 11,887 nets of 7,693
cells (200 cells changed) and passed the iteration where both earlier
attempts stopped::

    eco: 200 cells changed, 7693 cells on their nets, 11887 nets rerouted
    [INFO DRT-0199]   Number of violations = 12050.
    [INFO DRT-0199]   Number of violations = 1102.
    [INFO DRT-0199]   Number of violations = 721.

The repaired layout of run ``r3`` (``r3_eco``) was put through the whole
sign-off, stopped by hand in its DRC check once the timing checks had run.
It shows what each written fix of run ``r3`` was worth::

    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 96.946 ps (at most 60), u_miss/g_entry[2].line[25]$_DFF_P_/CLK; 403 of 9435 pins over
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.001767 ns (at least 0), u_miss/g_entry[2].line[22]$_DFF_P_/QN to u_miss/g_entry[2].line[26]$_DFF_P_/SI
            fail hold/shift/SS: -0.018185 ns (at least 0), u_apb/u_config_sync/fill_dropped_sticky$_SDFFE_PP0P_/QN to u_apb/u_config_sync/u_fill_dropped_sync/sync_first_stage$_DFF_P_/D

The strongest clock gate of the kit on the 133 slowest gates cut the pins
over 60 ps from 1,058 to 403, and the worst from 101.1 to 96.9 ps: the wire
to flops spread over 20 um, not the gate, sets those edges. The delayed APB
tree closed the nine APB-to-core crossings, and the core-to-APB crossing of
the fill-dropped flag then missed by 18 ps, because a mean-latency match
leaves each crossing within a few tens of picoseconds either way. Both
findings went into run ``r4``: gates split by flop location in the tree step,
and a hold pass in the ``shift`` mode in the repair stage.

Post-route repair of run ``r4``
-------------------------------

The repair of run ``r4`` changed no clock gate (every gate's flops were under
70 ps at SS), repaired hold in the function mode and then in the ``shift``
mode, and rerouted 276 nets::

    eco: before repair
    worst slack max 29.99
    worst slack min -17.07
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: shift mode
    worst slack min -10.68
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: function mode again
    worst slack min 3.25
    eco: 71 cells changed, 168 cells on their nets, 276 nets rerouted

The function-mode hold repair stopped at +4.8 ps against its margin of 8
(RSZ-0064), on the L2 fill port registers ``fill_data_q``, whose inputs
arrive at the mean clock arrival with no minimum input delay.

Its detailed route stopped in the first pass::

    [ERROR DRT-1231] Pin u_tags/miss_line\[34\]$_DFF_P_/SE does not have access point

That flop and every cell within 1.5 um of it were untouched, and all its nets
kept their wires; on its own, OpenROAD's pin access found one access point
for each of its pins, and none missing in the whole block. This is the case
that the tool notes of this machine describe (a pin on a net that the repair
did not touch), so the repair stage now catches DRT-1231, reroutes every net
of each cell named in the log, and runs the route again, at most three
times. The stopped route leaves the database without its wires: the second
attempt started from the first one's 103 markers and then followed the first
pass of the flow's own route (1,680 markers at 30% against 1,615, 3,390 at
60% against 3,337), so it routes the whole block again from the guides.

That retry routed the whole block again and ended after 64 iterations with
the 103 markers that the stopped first attempt had left (44 shorts, 30
spacing and 23 end-of-line keep-outs, many between the supply rails and the
root nets of the clock tree such as ``clknet_0_probe_clk``); the step then
stopped on an edit made to ``flow/eco.tcl`` while it ran, which OpenROAD reads
as it goes. That repaired layout (``r4_eco`` at commit 06cda4f, since
replaced by the one below) was therefore not clean and was not signed off.

Whole run on run ``r4``
-----------------------

Run ``r4`` without its repair was put through the whole sign-off
(``signoff run signoff/kathak_ipf.toml -D run=r4``, commit 06cda4f, the
pending rows of run ``r3`` still in place)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 41 pins over; worst u_miss/_4743_/A1 0.3526 ns (at most 0.32), u_miss/_4742_/A 0.3526 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
            fail hold/func/FF: -0.01854 ns (at least 0), l2_fill_data[19] to fill_data_q[19]$_DFF_P_/D; 38 of 20415 endpoints miss
            fail hold/shift/SS: -0.010682 ns (at least 0), u_apb/u_config_sync/fill_dropped_sticky$_SDFFE_PP0P_/QN to u_apb/u_config_sync/u_fill_dropped_sync/sync_first_stage$_DFF_P_/D; 8 of 20420 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row kathak_ipf:clocks: remove the row
    SIGNOFF FAIL kathak_ipf (not signed off): 25 passed; failed: clocks, electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every clock item passed: clock-pin slew 41.9 ps at TT (101.1 in run
``r3``), skew 46.2 ps, port skew 19.4 ps. The ``clocks`` check failed only on
its stale pending row, which is now removed. The hold misses are those that
the repair stage removes (above), and the APB-to-core crossings of run
``r3`` (-208.9 ps) now hold. The slew miss is new: ``u_miss/net5777``, a
``BUFx10`` that placement's repair put on a select line of the miss table,
drives 114 pins and reaches 352.6 ps at FF against 320 ps; the placement
estimate held it under the limit, and no later stage repairs slew. Setup
holds at every corner (+30.0 ps at SS, +232.6 at TT, +299.8 at FF), and
routing (0 violations), DRC (0, with 30,258 markers in the rules that stock
blocks break too), LVS, static IR drop (1.76%, 12.3 mV), equivalence with the
split clock gates, crossings, gate-level simulation, coverage (100%/100%) and
mutants (93.3%/90.0%) passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - limit
     - ``r3``
     - ``r4``
   * - clock-pin slew at TT
     - 60 ps
     - 101.1 ps
     - 41.9 ps
   * - hold, ``shift``, SS
     - 0
     - -208.9 ps
     - -10.7 ps
   * - hold, ``func``, FF
     - 0
     - +3.9 ps
     - -18.5 ps
   * - setup, ``func``, SS
     - 0
     - +26.1 ps
     - +30.0 ps
   * - signal slew, worst
     - 320 ps
     - under
     - 352.6 ps

Post-route repair of run ``r4``, route in a session of its own
---------------------------------------------------------------

``make eco-only RUN=r4`` at commit 28fecc8 wrote run ``r4_eco`` again. The
stage changed in three ways:

- The route runs in a session of its own (``flow/eco_route.tcl``): first an
  incremental route of the nets that the repair left without wires, and, if
  that stops, a full route of every signal and clock net from a new global
  route (``ECO_ROUTE=full``), as the flow's own routing stages do. A route
  that ends with markers fails the stage.
- The resizer gets placement estimates for the nets that it changes, with the
  extracted parasitics read over them for every other net; before, it timed
  each net that it split with no wire (EST-0027). The hold passes keep the
  setup margin of 5 ps (the setup margin of 0 had taken setup at SS from
  +30.0 to +9.1 ps in a scratch repair at commit 2251dfe).
- A function-mode hold pass follows the shift pass, and each endpoint still
  under the 10 ps margin whose setup slack is at least 100 ps gets an
  ``HB4xp67`` of its own beside it (``mend_hold``), named ``holdN`` as the
  resizer names its hold buffers so that the hold-buffer count includes it.

The repair (4.3 minutes)::

    eco: before repair
    worst slack max 29.99
    worst slack min -17.07
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco: hold repair, function mode
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    eco: hold repair, shift mode
    worst slack min -10.68
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 0 hold buffers added beside endpoints, shift mode
    eco: hold repair, function mode
    worst slack min 3.25
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: fill_data_q[62]$_DFF_P_/D hold 3.3 ps, buffer hold10207
    eco: 1 hold buffers added beside endpoints, function mode
    eco: function mode as signed off
    worst slack max 29.99
    worst slack min 10.04
    eco: shift mode as signed off
    worst slack max -5596.76
    worst slack min 12.98
    eco: 143 cells changed, 428 cells on their nets, 743 nets rerouted

``repair_design`` buffered the one net over its slew limit (``u_miss/net5777``,
352.6 ps in run ``r4``). ``repair_timing -hold`` left ``fill_data_q[62]`` at
+3.3 ps in both function-mode passes with no buffer added (RSZ-0064), the
placement estimates notwithstanding; its data is a 37 ps wire from the input
buffer. The buffer beside it brought the worst function-mode hold to
+10.0 ps in the repair's own view.

The shift-mode setup figure of that session, -5596.76 ps, is not the slack of
any path. Sign-off times the shift mode alone and gives +4.57 ns at SS. The
session reads ``constraints/shift.sdc`` over the function mode's
constraints, and the shift file's ``at_mean_arrival`` first sees the core
input ports still referenced to the function mode's pin
(``u_filter/pass_line[26]$_DFF_P_/CLK``), which has no rising clock edge
under the shift clocks, so those ports get no arrivals. When they are
referenced to the shift mode's pin, OpenSTA propagates their arrivals
incrementally. The 407 endpoints that then get their first paths (399 D and
8 SI pins of port registers, whose checks the held scan enable disables)
keep a required time of 0 in its running worst-slack and TNS totals. The
worst is ``fill_data_q[15]$_DFF_P_/D``, with 5597.22 ps of arrival, a cached
slack of -5597.22 ps and a true slack of infinity. In a scratch session on
the signed-off database every endpoint's setup and hold slack equalled a
fresh shift-only session's, pin for pin. ``report_checks -slack_max 0``
found no path, and ``sta::arrivals_invalid`` turned the totals into +4570.99
ps and 0 TNS. Hold was not affected there, with the worst at +12.55 ps in
both sessions. The line is the session's own setup, not a constraint fault.
Release 1.0's repair stage is left as it is, because its layout is signed
off. The repair sessions of release 1.1 read the shift constraints alone, in
a session of their own.

The incremental route stopped after 14.1 minutes, again with::

    [ERROR DRT-1231] Pin u_tags/miss_line\[34\]$_DFF_P_/SE does not have access point

the same pin as in the first repair of run ``r4``. Neither that flop nor any
cell within 1 um of it moved or changed between the input and the repaired
database, and all five of its signal nets kept their wires. It sits in a
row segment of 2.3 um between the two tap cells that end the row beside a
macro. The route of the whole block from no wires finds access to it (the
flow's own route of run ``r4``), so the router's pin access with the kept
wires in place is the likely cause; that was not proven further. The stage
then ran the full route in a new session (74.7 minutes, of which detailed
routing 61.9, with the clean clone's flow running beside it)::

    eco route: wires of 39193 nets removed
    Total          2327357        481630           20.69%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 10812.
    [INFO DRT-0199]   Number of violations = 1128.
    [INFO DRT-0199]   Number of violations = 528.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The final report of ``r4_eco`` (OpenRCX parasitics, slow and fast corners)
gave setup +32.9 ps and hold +4.5 ps, the hold at the fast corner on the
data input ``wd_in[9]`` of a tag macro, which the repair's own view had
above its 10 ps margin: routing every net again moved hold by about 6 ps.

Whole run on run ``r4_eco``
---------------------------

``signoff run signoff/kathak_ipf.toml -D run=r4_eco -j 8`` at commit 28fecc8,
with the pending rows ``slack`` and ``electrical`` removed beforehand and the
row ``record`` still in place, took 20.8 minutes::

    PASS  electrical   13 of 13 items passed, 201 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 816 s
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kathak_ipf: run once with --record, and commit it
    SIGNOFF OPEN kathak_ipf (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - limit
     - ``r4``
     - ``r4_eco``
   * - setup, ``func``, SS / TT / FF
     - 0
     - +30.0 / +232.6 / +299.8 ps
     - +32.9 / +218.9 / +276.2 ps
   * - hold, ``func``, SS / TT / FF
     - 0 (repair target 5 ps)
     - -4.5 / -10.6 / -18.5 ps
     - +20.0 / +13.4 / +6.1 ps
   * - hold, ``shift``, SS / TT / FF
     - 0 (repair target 5 ps)
     - -10.7 / -10.6 / -18.5 ps
     - +20.0 / +13.4 / +6.1 ps
   * - signal slew, worst
     - 320 ps
     - 352.6 ps
     - 298.3 ps (SS)
   * - clock-pin slew at TT
     - 60 ps
     - 41.9 ps
     - 38.3 ps
   * - port skew, ``clk``, SS
     - 58.8 ps
     - 19.4 ps
     - 19.7 ps
   * - static IR drop, VDD / VSS
     - 3%
     - 1.76% (VSS)
     - 1.49% / 1.76%
   * - power, workload, TT
     - none
     - 118.0 mW
     - 118 mW

The worst hold at FF, +6.1 ps, is the path from ``u_tags/relay_tag[9]`` to
the tag macro's ``wd_in[9]``, and in both modes at SS and TT the scan path
from ``u_tags/set_ready[123]`` to ``u_filter/g_entry[58].line[34]/SI``. Routing
(0 violations, 0 opens, 0 shorts), DRC (258 rules), LVS, equivalence,
crossings, gate-level simulation of the synthesised and the final netlist,
coverage (100% of lines and branches) and mutants (93.3% and 90.0%)
passed.

Rebuild from a clean clone (run ``base_eco``)
---------------------------------------------

The build folder of run ``r4_eco`` was lost with the machine that made it,
and the record run of ``r4_eco`` had been cut off before it ended. The whole
project was therefore rebuilt from its committed files. ``git clone`` of
commit 586da4b into a new folder, with ``build/`` a link to an empty folder,
and ``make signoff`` (``RUN=base``, eight threads) built run ``base`` from
synthesis to GDS, repaired it as run ``base_eco`` and put that through the
whole sign-off, the project's own checks and the views.

.. list-table:: Time of ``make signoff`` from a clean clone
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Minutes
   * - synthesis to the final report and GDS of run ``base`` (detailed route 35.6)
     - 72.0
   * - repair of ``base_eco`` (``flow/eco.tcl``)
     - 2.7
   * - incremental route, stopped by DRT-1231
     - 7.5
   * - full route (detailed route 29.9)
     - 37.2
   * - final report and GDS of ``base_eco``
     - 4.1
   * - scan shift simulation, layout picture, whole sign-off, own checks, views
     - 28.3
   * - ``make signoff`` in all, exit status 0
     - 151.9

The flow is deterministic at a fixed thread count. The clock tree database
``4_cts.odb`` of run ``base`` has the same SHA-1 as that of run ``r4``
(e509e3ad...), the repair made the same 143 changes (one buffer beside
``fill_data_q[62]``, ``hold10207``), the incremental route stopped on the same
pin, and the full route went through the same marker counts (10,812, 1,128,
528, 1, 0). Every figure of the whole sign-off below equals that of run
``r4_eco``, and so does the layout picture (``runs/layout.png`` came out
byte for byte the same).

The whole sign-off in ``make signoff`` ran with the row ``record`` still in
``signoff/pending``, since no record existed on this machine, and took 16
minutes::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  clocks       16 of 16 items passed, 448 s
    PASS  drc          3 of 3 items passed, 659 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN kathak_ipf (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the whole sign-off of run ``base_eco``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - limit
     - ``r4_eco``
     - ``base_eco``
   * - setup, ``func``, SS / TT / FF
     - 0
     - +32.9 / +218.9 / +276.2 ps
     - +32.9 / +218.9 / +276.2 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - 0 (repair target 5 ps)
     - +20.0 / +13.4 / +6.1 ps
     - +20.0 / +13.4 / +6.1 ps
   * - setup, ``shift``, SS
     - 0
     - +4.57 ns
     - +4.57 ns
   * - clock-pin slew at TT
     - 60 ps
     - 38.3 ps
     - 38.3 ps
   * - clock skew and port skew, as sign-off measures them
     - none and 58.8 ps
     - 49.3 and 19.7 ps
     - 49.3 and 19.7 ps
   * - static IR drop, worst rail
     - 3%
     - 1.76%
     - 1.76% (12.3 mV)
   * - power on the workload, TT
     - none
     - 118 mW
     - 118.0 mW (106.9 mW the macros' stated figures)
   * - placed cells, utilisation
     - 64,600 cells
     - 38,850, 58.4%
     - 38,850, 58.4%

Record run
~~~~~~~~~~

With ``signoff/pending`` removed, ``signoff run signoff/kathak_ipf.toml -D
run=base_eco -j 8 --record`` on the same database in the clean clone took
12.4 minutes, beside the own checks and views of ``make signoff``, and wrote
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 538 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kathak_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause of DRT-1231 in the incremental route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The incremental route of ``base_eco`` stopped with the error of run
``r4_eco``, in the first iteration, after the pin access had found access
points for every pin::

    Completing 30% with 173 violations.
    [ERROR DRT-1231] Pin u_tags/miss_line\[34\]$_DFF_P_/SE does not have access point

A scratch session, not part of the flow, loaded the same repaired database
(``6_eco_placed.odb``), removed the wires of the 51 nets whose route guides
overlap that flop or lie within 1 um of it, and ran the same
``detailed_route`` on four threads. It passed the point where the stage
stops and ended clean::

    probe: wires of 51 nets removed
    [INFO DRT-0199]   Number of violations = 955.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    probe: 0 markers

The flop's access is therefore blocked by wires kept on the nets around it,
not by the flop, its placement or the repair's cells, which matches the tool
notes for this error. The scratch route took 34.4 minutes on four threads, so
routing the nets around the named pin again would not have been faster than
the full route on eight (29.9 minutes): every iteration of the incremental
route visits the whole block, because the repair touched 743 nets spread
over it. The stage keeps its full route, and a retry that removes the wires
around each pin named in DRT-1231 is left as the way to keep the routed
wires of a later repair.

Release run
-----------

``signoff run signoff/kathak_ipf.toml -D run=base_eco -j 8 --release`` ran
on the same database in the clean clone, updated to commit 94415a9 (the
record added and the pending list removed), and took 11 minutes::

    PASS  slack        36 of 36 items passed, 112 s
    PASS  clocks       16 of 16 items passed, 539 s
    PASS  drc          3 of 3 items passed, 617 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kathak_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0. The configuration lists no release-only fault, and no
check was open.

Second rebuild from a clean clone, with the record
---------------------------------------------------

``git clone`` of commit 94415a9 (the record committed, no pending list) into
a new folder, with ``build/`` a link to an empty folder, and ``make signoff``
rebuilt run ``base`` and ``base_eco`` again and gave SIGNOFF PASS, with the
record compared and every own check and view passing. It took 147.8 minutes
and exited with status 0, partly beside the release run::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 515 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kathak_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_report: slow: skew 47.1 ps (limit 80.0), insertion delay 344.1 ps (limit 350.0) over 9414 sinks: PASS
    clock_report: fast: skew 27.4 ps (limit 80.0), insertion delay 225.8 ps (limit 350.0) over 9414 sinks: PASS
    vt_share: SLVT 16.7% of 38850 standard cells, limit 25.0% (LVT 39.4%, RVT 43.9%): PASS
    hold_buffers: 5.94% of the standard-cell area (4004 buffers, 408.4 of 6877.2 um2), limit 10.0%: PASS
    idle_power: 4.4% of the sustained standard-cell power (0.608 of 13.951 mW, typical corner, netlist 6_final.v), limit 15.0%: PASS
    reset_x_sim: rtl: 0 of 258 control-output samples unknown after reset: PASS
    reset_x_sim: 6_final.odb: 0 of 258 control-output samples unknown after reset: PASS
    scan_shift_sim: PASS, 9434 flops in 8 chains, 2460 shift cycles

Its clock tree database had the same SHA-1 again, its full route went
through the same marker counts, and the layout picture and the pin order
that it wrote were unchanged in the clone. The flow's detailed route took
32.9 minutes and the repair's full route 32.1.

Third rebuild from a clean clone, before release 1.1
----------------------------------------------------

Release 1.0 must still rebuild once the ECO of release 1.1 is in place.
``git clone`` of commit 739f51b into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` rebuilt runs ``base`` and ``base_eco``
and gave SIGNOFF PASS against the record, with every own check and view
passing, in 102.6 minutes (beside the ECO's own runs, eight threads each)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kathak_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_power: 4.4% of the sustained standard-cell power (0.608 of 13.951 mW, typical corner, netlist 6_final.v), limit 15.0%: PASS
    scan_shift_sim: PASS, 9434 flops in 8 chains, 2460 shift cycles

Its clock tree database had the same SHA-1 as before (e509e3ad). The
release 1.1 commits add files and targets and change no input of these
stages, so this is also the rebuild of release 1.0 from the current flow;
the same clone then built release 1.1 (*ECO fill_error (release 1.1)*).
