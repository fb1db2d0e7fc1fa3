Placed timing at SS
===================

The main run (``make place``) took the full RTL at ``FILTER_DEPTH`` 96
through synthesis, floorplan, scan swap, grid and placement, and timed the
detailed placement at both corners with parasitics estimated from placement.
Every flop is an ``SDFHx1``, the RTL's clock gates are in, the 5% derates
(10% on the SRAM views) and the 35 ps setup uncertainty apply. Clocks are
still ideal, since no tree is built.

::

    slow setup WNS 48.0 ps, TNS 0.0 ps, hold WNS 10.4 ps
    fast setup WNS 302.9 ps, TNS 0.0 ps, hold WNS -19.1 ps
    cells 37966, LVT 52.0%, RVT 34.4%, SLVT 13.7%

    slow corner endpoints with under 58.8 ps of slack, by unit
    u_buffer       5 endpoints, worst 48.0 ps

Setup at SS meets the period with 48 ps to spare, so the placed slack is
inside the 5% of the period (58.8 ps) that was asked of it, on the positive
side. Only five endpoints come within 58.8 ps, all of them the buffer's slot
allocation register. SLVT stays at 13.7% of the cells, under the 25% allowed.
The hold misses at the fast corner are expected before the tree, since no
hold repair has run.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 40 15

   * - Start
     - End
     - Slack (ps)
   * - ``fill_id_q[0]``
     - ``u_buffer/alloc_slot[4]``
     - 48.0
   * - ``fill_id_q[0]``
     - ``u_buffer/alloc_slot[1]``, ``[3]``, ``[2]``, ``[0]``
     - 51.0 to 56.7
   * - ``l2_req_ready`` (input)
     - ``u_miss/order_tail[4]``
     - 125.7
   * - ``fetch_req_line_q[1]``
     - ``u_buffer/compare_slot[0]``
     - 131.5

The worst path leaves the fill ID port register, which fans out to 17
loads, takes the fill's slot from the miss entries in the miss table (a
16-to-1 choice of a 6-bit slot), then picks that slot's bit of the range the
allocation search passed over in the buffer (a 64-to-1 choice, built as OR4
and OR5 trees), and steers the next allocation into ``alloc_slot``: 22 cells
and 1,065 ps at SS. This is the late fill decode that the buffer keeps out of
its priority encoder, so a completing slot can be taken at the same edge.

The request filter, which the budget estimate expected to bind at depth 96,
has more than 58.8 ps of slack on every endpoint.

An earlier run on an older revision of the RTL gave the same worst path with
-0.1 ps of slack. The RTL changes between the two runs, not the flow, gained
the 48 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - earlier RTL
     - main run
   * - setup WNS at SS (ps)
     - -0.1
     - 48.0
   * - setup TNS at SS (ps)
     - -0.1
     - 0.0
   * - hold WNS at FF, before the tree (ps)
     - -18.0
     - -19.1
   * - design area (um2) and utilization
     - 11,242, 55%
     - 11,225, 55%

Constraints
-----------

Both modes' SDC files were judged on the same placed database with::

    signoff run signoff/kathak_ipf.toml --early build/flow/results/asap7/kathak_ipf/base/3_place.odb --out build/signoff_early_base -j 4

::

    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  constrained  19 of 19 items passed, 115 s
    PASS  sdc          21 of 21 items passed, 117 s
    figures: timed_endpoints=21958 exceptions=6 excepted_endpoints=24 max_delays_ns=1.176
    SIGNOFF PARTIAL kathak_ipf (not signed off): 5 passed

The six exceptions are the case analysis on ``scan_en`` in each mode and the
bounded crossing between ``clk`` and ``apb_pclk`` (two maximum delays, two
hold false paths), which cover 24 endpoints.

Not checked at this stage: timing with a built clock tree (skew, insertion
delay and the macros' clock branches move both setup and hold), routed
parasitics, and the ``shift`` mode, which the flow does not time.
