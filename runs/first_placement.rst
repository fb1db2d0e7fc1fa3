First placement of the full RTL
===============================

The first runs of the full RTL through placement stopped twice before the
flow reached a placed database. Both stops changed the flow scripts.

Pin constraints set before the macros
-------------------------------------

Pin placement stopped with::

    [WARNING PPL-0110] Constraint has 301 pins, but only 79 available slots.
    Increase the region 0.00um-8.36um on the TOP edge to 0.00um-29.62um.
    [ERROR PPL-0076] Constraint with 44 pins on region 120.69um-120.69um on the LEFT edge does not have available slots.

The pin regions are taken from the placed macro rows, but the constraints
were sourced at the end of the floorplan step (``IO_CONSTRAINTS``), before
macro placement. Every macro still stood at the origin, so each region
collapsed to one macro's size or to a point. The database keeps the
constraints, so pin placement in the place step used them unchanged.

The constraints are now set by ``PRE_IO_PLACEMENT_TCL``, just before the
pins are placed, when the macros are fixed. The regions then came out as
planned: enqueue and return 51.9 to 68.7 um on the west edge beside the
queue, tag write 0 to 41.1 um and fetch 41.1 to 176.7 um on the north edge,
L2 100.0 to 178.9 um on the south edge east of the tag row.

Supply pins of cells added in global placement
----------------------------------------------

The flow checks after global placement then failed::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    [ERROR PSM-0069] Check connectivity failed on VSS.
    flow check: supply pin u_buffer/place5887/VDD is not on a POWER net

Global placement adds the port buffers and its timing-driven buffers (2,617
cells here) without joining their supply pins to VDD and VSS, which the flow
does only in its final report. The check reported each of them. The hook now
runs ``global_connect`` before it checks the supply pins, and the grid check
uses ``check_power_grid -floorplanning``, since unlegalised cells do not touch
the rails yet.

Result
------

The third run placed the design with the flow checks clean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Stage reached
     - Stopped by
     - Cells added unconnected
   * - pin constraints at the floorplan
     - 3_2 pin placement
     - PPL-0076
     - not reached
   * - supplies not connected
     - 3_3 global placement
     - flow checks
     - 2,617
   * - both fixed
     - 3_5 detailed placement
     - none
     - 0
