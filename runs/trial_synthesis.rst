Trial synthesis at three filter depths
======================================

The full RTL was synthesised with ``FILTER_DEPTH`` at 32, 64 and 96 entries,
with the flow's own synthesis settings (SS libraries, LVT, RVT and SLVT,
hierarchical synthesis, empty adder map). The depth is passed to the top as a
parameter, and the RTL is not edited. Each run also took the first step of the
floorplan, whose outline hook sizes the core from the synthesised cells with
every flop counted as ``SDFHx1``.

Commands
--------

::

    make outline RUN=trial_32 FILTER_DEPTH=32
    make outline RUN=trial_64 FILTER_DEPTH=64
    make outline RUN=trial_96 FILTER_DEPTH=96
    python3 flow/synth_cells.py build/flow/reports/asap7/kathak_ipf/trial_{32,64,96}/synth_stat.txt

Cells per unit
--------------

Counts are Yosys's, for each unit with its submodules. The tag copy, the
buffer and the queue each include their macros (8, 8 and 1). The top's count
holds its port registers, clock gates and synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 32
     - 64
     - 96
   * - top (``kathak_ipf``)
     - 1,118
     - 1,150
     - 1,182
   * - shadow queue (``ipf_shadow_queue``)
     - 3,196
     - 3,368
     - 3,250
   * - tag copy (``ipf_tag_copy``)
     - 2,880
     - 2,880
     - 2,880
   * - request filter (``ipf_request_filter``)
     - 3,446
     - 6,911
     - 10,165
   * - miss table (``ipf_miss_table``)
     - 3,692
     - 3,762
     - 3,744
   * - prefetch buffer (``ipf_prefetch_buffer``)
     - 10,850
     - 11,093
     - 10,960
   * - APB registers (``ipf_apb_regs``), without the crossing
     - 17
     - 17
     - 17
   * - configuration crossing (``ipf_config_sync``)
     - 101
     - 101
     - 101
   * - total
     - 25,300
     - 29,282
     - 32,299

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 32
     - 64
     - 96
   * - flops
     - 6,746
     - 8,090
     - 9,434
   * - standard-cell area (um2)
     - 4,003
     - 4,751
     - 5,384
   * - with every flop as ``SDFHx1`` (um2)
     - 4,495
     - 5,340
     - 6,072
   * - core at 54% with 4,975 um2 of macros (um)
     - 162.432 x 108.270
     - 169.344 x 112.860
     - 175.392 x 116.910
   * - die (um)
     - 166.752 x 112.590
     - 173.664 x 117.180
     - 179.712 x 121.230

The standard-cell area is the outline hook's figure less 0.0729 um2 for each
flop, the difference between ``SDFHx1`` and the ``DFFHQNx1`` that synthesis
maps every flop to.

Result
------

Each 32 filter entries move the count by about 3,500 cells, nearly all of
them in the filter, and the other units hardly move. No depth in the accepted
range comes near 48,000 cells. Depth 96 comes nearest, at 32,299, so 96 is
the depth, and the planned size is the measured 32,299 cells.

Synthesis repeats exactly. The main run at the RTL's default depth and two
repeats, one at the default and one with ``FILTER_DEPTH=96``, gave
byte-identical netlists.

The counts are taken before the floorplan. By the end of placement the main
run had added 741 port buffers, 1,827 repair buffers, 590 tie cells from the
floorplan's tie repair (mostly the buffer macros' write masks) and 590 from
the scan swap, besides 3,896 tap and end cells. The clock tree is not built
yet.
