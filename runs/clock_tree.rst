Clock tree and hold repair
==========================

The tree is built on the stitched placement with ``BUFx12_ASAP7_75t_L``,
clock wires estimated on M5, and the SRAM clock pins of ``probe_clk`` (the
eight tag macros and both queue clocks) taken off before the build and joined
afterwards to the register leaf of their own gate whose driver is nearest.
The buffer macros' ``wclk`` and ``rclk`` stay on the tree builder's macro
tree, since their gates clock no flop or only 17. After the tree the SDC is
read again with ``clock_tree_built`` set, ``scan_en`` is left free so that
the shift paths are repaired too, and setup and hold are repaired at both
corners with margins of 10 and 15 ps.

Hold repair
-----------

The first run found 6,783 hold endpoints at 15 ps of margin, most of them
scan inputs::

    [INFO RSZ-0046] Found 6783 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -218.491 | -62338.637 | fetch_req_line_q[7]$_DFF_P_/SI
         1640 |       5 |    2813 |            0 |    +1.8% | -146.489 | -21843.174 | fetch_req_line_q[7]$_DFF_P_/SI
         1940 |       5 |    3108 |            0 |    +2.0% | -146.489 | -21839.166 | fetch_req_line_q[7]$_DFF_P_/SI

After about 2,800 buffers the total stopped moving, and the repair went on
adding buffers for no gain. It was stopped. The worst endpoint is the scan
input of the fetch port flop ``fetch_req_line_q[7]``, launched from
``u_buffer/fetch_rsp_data[83]`` behind the lookup and response gates and
captured on the fetch port gate, which the tree builder clocks over 100 ps
later.

The second run capped the hold buffers at 6% of the instances, which ends the
repair with an error::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2361 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The third run catches that error and goes on. The same cap would stall the
repair after global routing, which has no such setting, so that repair is
skipped (``SKIP_INCREMENTAL_REPAIR``).

Tree
----

The tree builder balances the gated branches by delay buffers, and every
branch came out near 600 ps at SS, about twice the insertion limit. The tag
macros, joined to leaves up to 63 um from their drivers, are the latest sinks.
From the clock report at SS on the tree's database, with parasitics estimated
from placement::

    earliest sink          469.9 ps at u_buffer/fetch_rsp_data[119]$_SDFF_PP0_/CLK
    latest sink            805.3 ps at u_tags/g_way[6].u_macro/u_macro/clk
    skew                   335.3 ps, limit 80.0 ps
    insertion delay        805.3 ps, limit 350.0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - first run
     - capped
     - limit
   * - hold buffers
     - 3,108, stopped
     - 2,361
     -
   * - hold WNS, both corners (ps)
     - -146.5
     - -146.0
     - 0
   * - hold TNS, both corners (ps)
     - -21,839
     - -24,368
     - 0
   * - setup WNS, both corners (ps)
     - not reached
     - 14.5
     - 0
   * - skew at SS (ps)
     - not reached
     - 335.3
     - 80
   * - insertion at SS (ps)
     - not reached
     - 805.3
     - 350

The worst hold endpoints at SS after global routing are scan inputs of the
fetch port flops, which the fetch gate clocks at about 670 ps, launched from
response flops behind the lookup gate at about 520 ps::

    fetch_req_line_q[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  672.08  526.08 -146.00 (VIOLATED)
    fetch_req_line_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  672.10  527.07 -145.03 (VIOLATED)
    u_buffer/search_start[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  590.26  503.21  -87.05 (VIOLATED)

The SI checks are timed in the function mode too, since the Liberty's arcs
to SI carry no condition on SE. The APB port flops miss hold by up to 2.8 ps
from their inputs, with 60 to 71 ps of clock latency against a minimum input
delay of 0.

Both the skew and the insertion delay miss their limits, and so does hold.
The gated branches need a tree of their own (for example leaf trees built
with ``-clk_nets`` and balanced by hand) before hold repair can converge.
Stitching each chain segment within one gated branch would also remove most
of the scan-input misses.
Port flops were not moved towards the mean arrival.

The hold and setup figures above are the flow's own, over both corners in
one session with ``scan_en`` free. Timed one corner at a time in the function
mode after global routing, hold is -146.0 ps at SS and -111.1 ps at FF.
