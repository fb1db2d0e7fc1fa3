KATHAK-IPF integration notes
============================

KATHAK-IPF is hardened once and placed beside every core of the die, 96
copies in all. Each copy is one flat ASAP7 block, ``kathak_ipf``, with 17 SRAM
macros. The ports and registers are specified in *KATHAK-IPF interface*, and
the block's construction and budgets in *KATHAK-IPF specification*. These
notes give what the chip team needs to place, connect, clock and time the
copies.

The measured figures below are those of run ``base_eco``, the signed-off
layout of release 1.0, except in Supplies and in the sections of the later
releases, and each table names its run. The current release is 1.4.

Views
-----

``make views`` builds the views of a routed run into ``build/views/``, which
is not committed, and writes the pin order into *KATHAK-IPF pin order*.

.. list-table:: Views
   :header-rows: 1
   :widths: 22 54 24

   * - View
     - Contents
     - Corner or mode
   * - GDS
     - the routed layout, with the 17 SRAM macros as empty cells named after
       their masters, because the kit has no layout for them
     - one
   * - LEF abstract
     - outline, pins, and obstructions over every layer that the block uses
     - one
   * - Liberty timing model
     - the block's ports with their arcs, and its internal clock latency
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - the final netlist with scan, clock tree and repair cells
     - one
   * - SPEF
     - extracted parasitics, from the kit's one set of RC rules
     - one
   * - SDC
     - the block's constraints
     - ``func`` and ``shift``
   * - pin order
     - every pin with its edge, layer and position, from the placed database
     - one

Each timing model is written in a session that has only its own corner
loaded, so the fast model carries the fast clock-to-output. The models are
written from an SDC without a driving cell on ``clk``, so that no driver delay
is counted into every arc.

A model holds one clock-to-output figure for each output, the late one, and a
top that times hold against the model uses it for the early edge too. The
block's own early figure can be much smaller (477.8 ps against 606.0 ps on
``apb_prdata[0]`` at SS in run ``base_eco``), so hold at a receiver of the block's
outputs must be checked with the netlist and SPEF, or with the slack in
`Hold`_, and not with the model alone. Setup and hold at the inputs are single
values that do not depend on the input slew.

Pins and placement
------------------

Pins lie on M4 along the east and west edges and on M5 along the north and
south edges.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports
     - Pins
     - Neighbour
   * - west
     - ``enq_*``, ``ret_*``, beside the queue macro at mid-height
     - 56
     - branch predictor
   * - north
     - ``tagw_*`` over the west part, ``fetch_*`` over the buffer row
     - 345
     - fetch and L1, which abut this edge
   * - south
     - ``l2_*``, east of the tag row
     - 309
     - the path to the L2 interface
   * - east
     - ``apb_*``, ``clk``, ``rst_n``, ``scan_*``
     - 102
     - APB system, clock, reset and tester

A copy may be placed in R0 or MY only, with its origin on the M4 and M5 track
grid (0.048 um) and on the row grid (0.27 um). A rotated copy would put its
pins off the track grid. The top routes no signal over a copy, since the block
uses M1 to M7 for signals and M8 and M9 for its supply grid.

Clocks
------

``clk`` is the core clock at 850 MHz (1176 ps in the SDC), and ``apb_pclk``
the APB clock at 100 MHz, asynchronous to ``clk`` in functional operation.
The ``clk`` pin drives one clock buffer beside it, so the top sees a small pin
capacitance and no long wire.

The top must deliver ``clk`` so that the mean arrival at the block's registers
equals that at the neighbours' registers, because every port budget counts
from that mean arrival. The top's clock at the pin must therefore lead the
neighbours' registers by the block's mean latency below. The mean latency is
taken midway between the early and the late arrival, as the port budgets take
it. All figures are from the project's clock report on the routed database
with its SPEF (``make check-clock`` at SS and FF, ``scripts/clock_report.tcl``
at TT). They include the SDC's ``BUFx2_ASAP7_75t_R`` driving the pin and the
wire to the pin's buffer, about 10 ps at SS, 7 ps at TT and 5 ps at FF, which
the top's own driver replaces.

.. list-table:: Clock latency at the block's registers, run ``base_eco`` (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest to latest (late)
     - ``clk`` skew
     - ``apb_pclk`` mean
   * - SS
     - 295.2
     - 296.9 to 344.1
     - 47.1
     - 328.9
   * - TT
     - 231.0
     - 236.1 to 265.6
     - 29.5
     - 252.8
   * - FF
     - 196.1
     - 198.4 to 225.8
     - 27.4
     - 210.1

The specification limits the insertion delay to 350 ps and the skew to 80 ps.
The macros' internal clock latency is taken as zero, since their views carry
none.

Shift mode
~~~~~~~~~~

In ``shift`` the tester drives ``clk`` and ``apb_pclk`` from one 100 MHz
source, and the two clocks are timed as one. The top must then feed both pins
from that source with equal arrival at the two pins. The block relies on the
APB tree having the core tree's mean latency. The configuration request and
word are launched by APB flops and captured by core flops, and
``scan_out[7]``, which the last APB flop of chain 7 drives, is timed on the
core clock. Their hold in ``shift`` is met only when the two trees match.

The flow therefore delays the APB clock at its root with a chain of delay
buffers, which brings the mean late latency of the APB flops at SS to the
core's within one buffer stage. The tree step inserts the chain, and the
post-route repair stage adds it to a tree built without it. In run
``base_eco`` the chain of 13 buffers puts the APB flops 33.7 ps after the
core's mean at SS (14.1 ps at FF), and the repair stage's hold pass in
``shift`` added buffers on the core-to-APB crossings. With both pins fed at
the same instant, the crossings keep this hold slack in ``shift``:

.. list-table:: Hold slack of the clock-domain crossings in ``shift``, run ``base_eco`` (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Direction
     - SS
     - TT
     - FF
   * - ``apb_pclk`` to ``clk`` (configuration request)
     - +69.8
     - +39.3
     - +18.1
   * - ``clk`` to ``apb_pclk`` (configuration need flag)
     - +64.8
     - +41.2
     - +25.8

A later arrival at ``apb_pclk`` than at ``clk`` takes from the second row and
adds to the first, and an earlier one does the opposite. At FF the
``apb_pclk`` pin may therefore lag the ``clk`` pin by at most 25.8 ps and
lead it by at most 18.1 ps.

Resets
------

Both resets are active low and synchronous to their own clock. The block
registers each once at its pin and has no reset synchroniser of its own, so
each must come from a reset controller on its own clock, and each clock must
run while its own reset is low.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 14 68

   * - Port
     - Clock
     - Source and use
   * - ``rst_n``
     - ``clk``
     - the core reset, shared with the branch predictor, fetch, the L1 and
       the L2 interface, which must all be released at the same ``clk`` edge
   * - ``apb_presetn``
     - ``apb_pclk``
     - the APB system's reset controller, and may be asserted alone while the
       core runs

The two resets may be released in either order. The core holds the engine
disabled from its own reset until a configuration word has crossed from the
APB domain. The APB side sends its word once after its own reset ends, and
again whenever the core asks for it, which the core does from the second edge
of a core reset. The core takes no word while it is in reset, so in a long
core reset the word waits and is taken at the edge after the reset ends, with
the register values from when it was sent, and a write made after that follows
in a second transfer. The engine therefore prefetches only once both domains
are out of reset and one word has crossed, and enqueues, returns, tag writes,
lookups and fills are served meanwhile.

A core reset alone empties the queue, the request filter, the miss table and
the request queue, frees every prefetch-buffer slot, marks every set of the
tag copy uninitialized and clears the core's status bits. No L2 request or
fill may be in flight across it, which the shared reset ensures, and a fill
beat that arrives after it is dropped. An APB reset alone leaves the core
running. From the first edge that samples it low up to the edge that ends it,
``apb_pready`` is low and no transfer is taken. Once it ends, the register
reset values (``ENABLE`` 1, ``DISTANCE`` 32) cross to the core, and
``FILL_DROPPED``, which is held in the core, keeps its value. The outcome in
every case is given in *KATHAK-IPF interface*, sections Resets and
Configuration crossing.

Scan
----

The block has full scan in eight chains, chain *n* from ``scan_in[n]`` to
``scan_out[n]``. Every chain starts and ends at the east edge beside its
ports and ends on a flop with a synchronous reset, so every ``scan_out`` is
known once the resets have been applied. ``scan_out[7]`` needs the APB reset
for that, since its last flop is in the APB domain.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Hookup
   * - ``scan_en``
     - high in ``shift`` and low in functional operation. It is held
       constant in both signed-off modes and is not timed.
   * - ``scan_in[7:0]``
     - one input for each chain
   * - ``scan_out[7:0]``
     - one output for each chain

.. list-table:: Chains, run ``base_eco``
   :header-rows: 1
   :widths: 14 16 20 50

   * - Chain
     - Flops
     - ``scan_out``
     - Contents
   * - 0 and 1
     - 1,180 each
     - true
     - core flops
   * - 2 to 6
     - 1,179 each
     - inverted
     - core flops
   * - 7
     - 1,179
     - inverted
     - 1,133 core flops, then a ``DLLx1`` lockup latch on the clock of the
       last core flop, then the 46 APB flops

Lengths and polarity are those that a shift simulation of the final netlist
of run ``base_eco`` found, over 2,460 shift cycles with every chain carrying its
pattern. Every flop is an ``SDFHx1``, which has only an inverted output, so a
chain with an even number of flops is true at its ``scan_out`` and one with an
odd number inverted. In ``shift`` every scan port has 50% of the 10 ns period
outside the block.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its supply pins are its M9 straps, 1.6 um wide at a pitch of 10.8 um
for each rail, and the top's grid connects to them from above.

The die's static drop budget is 3% of 0.63 V on each rail, 18.9 mV, shared
between the top's grid and the block's own, whose drops add. The block's part,
from its M9 pins to any cell or macro, is measured at SS and 0.63 V at the
power of the sustained workload. In the whole sign-off of run ``rsp_error``
(release 1.4) it is 13.6 mV (2.17%) on ``VSS`` and 11.6 mV (1.84%) on ``VDD``,
both at the queue macro. That leaves the top's grid, from its bumps to the
block's M9 pins, 5.3 mV (0.84%) on ``VSS`` and 7.3 mV (1.16%) on ``VDD``.

.. list-table:: Block power on the sustained workload at SS, run ``rsp_error``
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - One copy
     - 96 copies
   * - 17 SRAM macros, from the power stated for each master
     - 106.9 mW
     - 10.26 W
   * - standard cells, 5.8 mW of it the clock tree
     - 9.6 mW
     - 0.92 W
   * - total
     - 116.5 mW
     - 11.18 W

The figures are those of the whole sign-off of run ``rsp_error``. The
specification's planning estimate for the macros was 58 mW, so the top's grid
should be planned on the larger figure above. The macro rows draw the densest
current of the block, so the top's bumps serve it best near the south-west
and north-east corners. The worst point of both rails is the queue macro on
the west edge.

Budgets for the neighbours
--------------------------

The port delays are the specification's. They count from the mean clock
arrival at the block's registers, in ``func``. A neighbour that drives an
input must deliver it at the pin within the external delay of its edge, and a
neighbour that receives an output must capture it with no more than that
delay for its wire and its own setup. The rest of the period, less the 35 ps
of setup uncertainty, is the block's own.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - Edge
     - Ports
     - Period (ps)
     - External (ps)
     - Block (ps)
   * - west
     - ``enq_*``, ``ret_*``
     - 1176
     - 530
     - 611
   * - north
     - ``tagw_*``, ``fetch_*``
     - 1176
     - 470
     - 671
   * - south
     - ``l2_*``
     - 1176
     - 640
     - 501
   * - east
     - ``apb_*``
     - 10000
     - 5000 (50%)
     - 4965
   * - east
     - ``rst_n``, ``scan_in``, ``scan_out``
     - 1176
     - 588 (50%)
     - 553

Each input is timed as driven by ``BUFx2_ASAP7_75t_R`` at the pin, and each
output as loading 4 fF. A stronger load or a weaker driver than these needs
the path retimed with the Liberty model. The model gives the block's own
delay for every port at each corner, and its figures are recorded in the run
record *Timing model*, which ``make views`` writes.

``l2_req_ready`` is the one input that the block uses within its cycle, by the
request handshake. ``tagw_*``, ``fetch_req_*`` and ``l2_fill_*`` have no
ready, so their senders must keep to the timing in *KATHAK-IPF interface*,
sections Tag copy, Prefetch buffer and lookup, and Fills.

Hold
~~~~

Minimum input and output delays are 0, so no input may change before the mean
clock arrival, and a neighbour's hold must be met with the block's outputs
changing no earlier than it. The block keeps the hold slack below on top of
that. An input may change up to that much before the mean arrival, and a
receiver of an output may need up to that much hold, including its clock's
lag behind the mean arrival.

.. list-table:: Hold slack in ``func`` at FF, run ``base_eco`` (ps)
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Inputs
     - Outputs
   * - west
     - +9.1 (``enq_id``)
     - +63.3 (``enq_ready``)
   * - north
     - +15.8 (``tagw_way``)
     - +38.7 (``fetch_rsp_data``)
   * - south
     - +8.1 (``l2_fill_data``)
     - +42.4 (``l2_req_line``)
   * - east, core clock
     - +15.5 (``scan_in``), +49.0 (``rst_n``)
     - +58.7 (``scan_out``)
   * - east, APB clock
     - +14.0 (``apb_paddr``)
     - +47.8 (``apb_pslverr``)

FF is the tightest corner. The worst input keeps +29.5 ps at SS and +19.4 ps
at TT, and the worst output +85.3 ps and +56.7 ps. The figures are read from
the timing of the whole sign-off of run ``base_eco``, the worst path of each
endpoint. Inside the block the hold slack is +20.0 ps at SS, +13.4 ps at TT
and +6.1 ps at FF, the last on a tag macro's data input (``wd_in[9]``). The
post-route repair aimed at 10 ps and the routing of every net again took
about 4 ps of it. A flat timing of the top that reads the block's own paths
a few picoseconds worse than its sign-off does leaves little of the FF
figure, so the top should time the block flat at FF.

Estimates
---------

The kit ships only typical views for the three SRAM masters, and they are
used at every corner. Every figure that rests on them is an estimate:

* setup and hold at the macro pins, and so every slack whose path starts or
  ends at a macro (hold at the tag macros' inputs keeps +6.1 ps at FF, the
  block's worst),
* the clock skew and latency figures, which take the macros' internal clock
  latency as zero and their clock pins as 25 fF loads.

The timing model's port arcs pass through no macro, because every port is
registered at its edge, but its clock latency shares the second item. The
macros' power is the figure stated for each master and not a measurement, so
the block's power and its static drop are estimates as well.

Release 1.1
-----------

Release 1.1 (run ``fill_error``) adds ``STATUS.FILL_ERROR`` (bit 2) as an
ECO on the layout of release 1.0 (*KATHAK-IPF release 1.1 change*). For the
chip top, the following changes and nothing else:

* ``apb_prdata[2]`` is the ``FILL_ERROR`` bit on a ``STATUS`` read and is no
  longer held at 0, and ``apb_pwdata[2]`` is read on a write to ``STATUS``.
  Software that wrote 1 to bit 2 of ``STATUS`` under release 1.0 now clears
  ``FILL_ERROR``.
* The APB clock's padding is one stage shorter, so the APB flops' latency
  falls by 14 ps at FF to 23 ps at SS. The ``apb_pclk`` means below replace
  those of release 1.0 in the port budgets of the APB edge.
* The crossings' hold in ``shift`` changes with it, and so does the allowed
  difference between the two clock pins.

The LEF abstract and the pin order equal those of release 1.0, written by the
same scripts from both databases, so the top needs no new floorplan or pin
assignment. The timing models are new, and the SPEF, netlist and GDS are
those of run ``fill_error``.

.. list-table:: Clock latency at the block's registers, run ``fill_error`` (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest to latest (late)
     - ``apb_pclk`` mean
     - ``apb_pclk`` earliest to latest (late)
   * - SS
     - 295.2
     - 296.9 to 344.1
     - 306.5
     - 323.6 to 326.5
   * - TT
     - 231.0
     - 236.2 to 265.7
     - 235.8
     - 248.3 to 251.0
   * - FF
     - 196.1
     - 198.4 to 225.8
     - 196.1
     - 206.1 to 208.7

.. list-table:: Hold slack of the clock-domain crossings in ``shift``, run ``fill_error`` (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Direction
     - SS
     - TT
     - FF
   * - ``apb_pclk`` to ``clk`` (configuration word)
     - +61.6
     - +31.9
     - +12.4
   * - ``clk`` to ``apb_pclk`` (``FILL_ERROR`` bit)
     - +58.6
     - +40.2
     - +24.8
   * - ``scan_out[7]``
     - +174.8
     - +117.8
     - +81.1

At FF the ``apb_pclk`` pin may therefore lag the ``clk`` pin by at most
24.8 ps and lead it by at most 12.4 ps in ``shift``. The hold slack inside
the block is +20.0 ps at SS, +13.4 ps at TT and +8.7 ps at FF, the last on
the L2 fill port register ``fill_data_q[208]``.

Release 1.2
-----------

Release 1.2 (run ``leakage``) changes the threshold-voltage flavour of 19,407
cells of release 1.1 and nothing else: no cell is added, removed or moved,
and every wire, via and fill shape is release 1.1's. For the chip top:

* The GDS is new, because the flavours differ in their implant layers. The
  LEF abstract and the pin order equal those of releases 1.0 and 1.1.
* The timing models are new. Most scan flops are now RVT, so the clock to
  output of the registered outputs is longer, and the Liberty leakage is
  lower. The port budgets still hold (sign-off of run ``leakage``).
* The netlist names the same instances with other cell masters, and the SPEF
  is release 1.1's wiring extracted again.
* The clock network's cells are unchanged, but the flops' clock pins are
  lighter, so the clock latencies below fall by up to 0.9 ps.

.. list-table:: Clock latency at the block's registers, run ``leakage`` (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest to latest (late)
     - ``apb_pclk`` mean
     - ``apb_pclk`` earliest to latest (late)
   * - SS
     - 294.9
     - 296.9 to 343.7
     - 306.4
     - 323.5 to 326.5
   * - TT
     - 230.8
     - 236.1 to 265.4
     - 235.7
     - 248.3 to 251.0
   * - FF
     - 195.8
     - 198.3 to 225.7
     - 196.0
     - 206.0 to 208.7

.. list-table:: Hold slack of the clock-domain crossings in ``shift``, run ``leakage`` (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Direction
     - SS
     - TT
     - FF
   * - ``apb_pclk`` to ``clk`` (configuration word)
     - +103.1
     - +54.3
     - +28.4
   * - ``clk`` to ``apb_pclk`` (``FILL_ERROR`` bit)
     - +88.2
     - +56.6
     - +33.9
   * - ``scan_out[7]``
     - +231.9
     - +150.2
     - +100.5

At FF the ``apb_pclk`` pin may therefore lag the ``clk`` pin by at most
33.9 ps and lead it by at most 28.4 ps in ``shift``. The hold slack inside
the block is +38.0 ps at SS, +22.7 ps at TT and +12.6 ps at FF, the last on
the L2 fill port register ``fill_data_q[161]``.

Release 1.4
-----------

Release 1.4 (run ``rsp_error``) clears the prefetch buffer's read-stage error
flag with the core reset, so that ``fetch_rsp_error`` is 0 in every cycle in
which ``fetch_rsp_valid`` is low, also after a core reset of one edge that cuts
off a lookup (*KATHAK-IPF interface*, section Prefetch buffer and lookup). It
adds three cells to release 1.2's layout and removes one. For the chip top:

* The LEF abstract and the pin order equal those of release 1.0. The GDS,
  netlist, SPEF and timing models are new.
* The router moved 18 clock nets of the tree's trunk and gate outputs near
  the new cells, so the clock latencies below differ from release 1.2's by
  at most 0.7 ps.
* The block's static drop is given at SS, 0.63 V, in Supplies above.

.. list-table:: Clock latency at the block's registers, run ``rsp_error`` (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest to latest (late)
     - ``apb_pclk`` mean
     - ``apb_pclk`` earliest to latest (late)
   * - SS
     - 294.9
     - 296.8 to 343.7
     - 306.6
     - 323.5 to 327.2
   * - TT
     - 230.8
     - 236.0 to 265.4
     - 235.9
     - 248.3 to 251.6
   * - FF
     - 195.8
     - 198.3 to 225.7
     - 196.2
     - 206.0 to 209.2

.. list-table:: Hold slack of the clock-domain crossings in ``shift``, run ``rsp_error`` (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Direction
     - SS
     - TT
     - FF
   * - ``apb_pclk`` to ``clk`` (configuration word)
     - +103.7
     - +54.8
     - +28.7
   * - ``clk`` to ``apb_pclk`` (``FILL_ERROR`` bit)
     - +90.0
     - +57.0
     - +33.3
   * - ``scan_out[7]``
     - +231.9
     - +150.2
     - +100.5

At FF the ``apb_pclk`` pin may therefore lag the ``clk`` pin by at most
33.3 ps and lead it by at most 28.7 ps in ``shift``. The hold slack inside
the block is +38.0 ps at SS, +22.7 ps at TT and +12.6 ps at FF.
