Supply grid at the floorplan
============================

The first grid, with M7 straps of 0.544 um at a 10.8 um pitch and the M8 and
M9 mesh at 21.6 um, passed the drop limit at the floorplan but left little of
it for the standard cells. The analysis carries only the 58 mW of macro power,
because no standard cell is placed yet, and it already read 1.8% on VDD and
2.2% on VSS::

    VDD worst drop 11.60 mV, 1.84% of 0.63 V, limit 3.0%
    VSS worst drop 13.90 mV, 2.21% of 0.63 V, limit 3.0%

The worst nodes were the buffer macro in the north-east corner (column 7) and
the queue macro on the west edge, the macros farthest from an M9 strap. The
current of a macro reaches M8 only through the M6 straps that cross it and
the nearest M7 strap, so the M7 pitch and the M8 and M9 pitch were the
candidates. Each variant below was built on the same floorplan database, with
the same macro power, by pdngen and the flow's drop analysis.

.. list-table:: Worst static drop with macro power only (mV)
   :header-rows: 1
   :widths: 52 12 12

   * - Grid
     - VDD
     - VSS
   * - M7 0.544 at 10.8, M8 and M9 1.6 at 21.6 (first grid)
     - 11.6
     - 13.9
   * - M5 macro straps at 0.54 in place of 1.08
     - 10.9
     - 13.1
   * - M8 and M9 at 10.8
     - 7.8
     - 9.1
   * - M7 at 5.4
     - 7.1
     - 8.7
   * - M7 at 5.4 and M6 at 2.7
     - 5.6
     - 6.2
   * - M7 0.544 at 5.4, M8 and M9 at 10.8
     - 3.9
     - 4.1
   * - as above, with core M5 at 2.7
     - 3.9
     - 4.1
   * - M7 0.288 at 5.4, M8 and M9 at 10.8 (chosen)
     - 4.7
     - 6.1

Denser macro straps and denser M6 did little, which places the resistance in
the vertical path from M6 to M9. The chosen grid keeps the M7 straps narrow,
since M7 is the top signal layer, and takes the M8 and M9 mesh to a 10.8 um
pitch, which costs no signal track. It blocks about 12% of M7. The wider M7
variant would have saved another 2 mV on VSS for twice the M7 blockage.

On the main run's floorplan the chosen grid reads 4.63 mV on VDD and 5.54 mV
on VSS. After placement, with the standard cells at the analysis's vectorless
activity (9.5 mW, no clock tree), it reads 5.47 and 8.84 mV (0.87% and 1.40%)
at 67.5 mW. The cell power at the workload's activity, with the tree, will be
higher, and only sign-off's drop at the sign-off power settles the margin.
Current density is not checked, since the kit does not limit it.
