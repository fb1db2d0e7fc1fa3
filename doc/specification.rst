KATHAK-IPF specification
========================

KATHAK-IPF is the fetch-directed instruction prefetch engine of the server
core. The branch predictor writes fetch targets into a 32-entry shadow queue.
A scan pointer walks the queue ahead of fetch and probes a copy of the L1
instruction tags with one line address a cycle. A line that misses the tag
copy and the recent-request filter takes a miss entry and is requested from
L2. Its two fill beats land in a 64-line prefetch buffer, from which fetch
reads 32 bytes a cycle. An APB slave on its own clock sets the enable and the
prefetch distance.

The block is one flat level, ``kathak_ipf``, in ASAP7 at 850 MHz (SS,
0.63 V, 100 C). It holds 17 SRAM macros and about 32,300 standard cells, and
each of the 96 cores of the die carries one copy. The branch predictor sits to
the west, fetch and the L1 abut the north edge, the path to the L2 interface
leaves from the south edge, and APB, clock, reset and scan enter from the
east. Everything seen at the ports and registers is specified in
*KATHAK-IPF interface*. This document covers how the block is built and
derives its main sizes and budgets.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 22 42

   * - Port
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 1176 ps (850 MHz)
     - 10 ns
     - every core register and all 17 macros
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB registers and the APB side of the configuration crossing

The SDC writes the core period as 1176 ps, half a picosecond shorter than
850 MHz gives. Setup uncertainty is 35 ps and hold uncertainty 10 ps on both
clocks in both modes.

There are two modes, each with its own SDC file. In ``func``, ``scan_en`` is
low. In ``shift``, ``scan_en`` is high and the tester drives ``clk`` and
``apb_pclk`` from one 100 MHz source.

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
active low and synchronous to their own clock, because they come from reset
controllers that release the neighbouring blocks at the same edge. Each is
registered once (``rst_n`` in the top as ``core_reset``, ``apb_presetn``
inside ``ipf_apb_regs``) and timed like any other input. Registers that need
a reset use a synchronous one, since no ASAP7 scan flop has an asynchronous
reset, and wide data registers have none. Every
clock gate ORs its domain's reset into its enable, so the reset reaches every
register behind a closed gate. The outcome of each reset alone, in traffic and
in the first cycle after it ends, is given in *KATHAK-IPF interface*, section
Resets.

Units
-----

Each module is in its own file, named after it.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 42 36

   * - Module
     - Function
     - Main state
   * - ``kathak_ipf``
     - top: port registers and their leaf gates, ``core_reset``, the
       probe-path root gate
     - port registers
   * - ``ipf_shadow_queue``
     - enqueue, fetch ID return, flush, scan pointer limited by the distance,
       merge of same-line entries
     - 32x46 macro, head, scan and tail pointers, 32 IDs and 32 same-line
       bits in flops, the last accepted line
   * - ``ipf_tag_copy``
     - tag-write relay, set initialisation, probe read, compare with parity,
       holding register for a probe that meets a tag write
     - 8 macros of 256x34, 256 set-initialised flops
   * - ``ipf_request_filter``
     - one-cycle check-and-insert of lines that missed the tag copy
     - ``FILTER_DEPTH`` entries of a 40-bit line and a valid bit, one-hot
       insert pointer
   * - ``ipf_miss_table``
     - 4-entry request queue, 16 miss entries, L2 request, fill matching
     - 16 entries of a 40-bit line, a 6-bit slot and state
   * - ``ipf_prefetch_buffer``
     - slot allocation, 64-slot tag CAM, fill write, lookup and read, its own
       three root gates
     - 64 slots of a 40-bit line, state and error, 8 macros of 64x64
   * - ``ipf_apb_regs``
     - APB slave, ``CONTROL`` and ``STATUS``, core-side ``FILL_DROPPED``
     - APB-domain registers
   * - ``ipf_config_sync``
     - request and acknowledge crossing of the configuration word, with one
       transfer forced after either reset, status synchronisers
     - handshake registers and synchronisers
   * - ``ipf_sram_tag``, ``ipf_sram_buffer``, ``ipf_sram_queue``
     - wrappers of ``fakeram7_256x34``, ``fakeregfile_64x64`` and
       ``fakeregfile_32x46`` (write masks tied high)
     - the macros
   * - ``ipf_clock_gate``, ``ipf_sync``
     - wrappers of ``ICGx1_ASAP7_75t_R`` and of a two-flop synchroniser
     - none

The tag copy has no reset sweep. A core reset clears the 256 set-initialised
flops instead. The first tag write to a set writes all eight ways in one
cycle, the addressed way valid and the other seven invalid, each with correct
parity. A sweep would have taken 256 cycles and erased L1 tag writes taken
in the first cycles after the reset.

Probe pipeline
--------------

Edges count from the edge that accepts an enqueue into an empty queue, with
the engine enabled, no tag write and a miss everywhere.

.. list-table:: Probe pipeline
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - 0
     - E
     - ``enq_*`` captured in the port registers at the west edge
   * - 1
     - Q1
     - entry written into the queue macro at the tail
   * - 2
     - Q2
     - queue macro read at the scan pointer
   * - 3
     - T
     - all 8 tag macros read at the set index, then compare, valid and
       parity beside the macros, with only the result and the line registered
   * - 4
     - F
     - filter check-and-insert, one cycle
   * - 5
     - M
     - request queue, miss entry and buffer slot allocated
   * - 6
     - R
     - ``l2_req_valid`` raised from a register at the south edge

The request latency is 6 cycles against the specification's limit of 9.

Consecutive entries with the same line are scanned as one probe. A same-line
bit is computed at enqueue against the last accepted line and kept in flops
beside the IDs, so the scan pointer knows before it reads the macro which
entries need a tag cycle. An entry is merged only when the entry just before
it was itself scanned. A flush or a core reset clears the last accepted line.
Merged entries neither read the queue macro nor wait for the tag macros.

A tag write always takes the tag macros in the cycle it reaches them. It
passes a relay register beside the macros on its way, so the queue knows one
cycle ahead that the macros are busy. A probe that meets a write waits one
cycle in a holding register beside the tags while the scan pointer continues
over merged entries.

The scan pointer issues a probe only while the free miss entries plus the free
request-queue slots (``free_count``, 0 to 20) exceed the probes in flight. A
probe is in flight from its issue until it is seen as a tag hit, a filter drop
or a filter pass. No stall runs back through the pipeline combinationally.
When a return moves the head past the scan pointer, the scan pointer takes the
head's value in the same cycle.

Fill and lookup
---------------

A fill beat is captured in the port registers at the south edge. In the next
cycle the miss table decides from those registers and the entry state whether
it is accepted (see *KATHAK-IPF interface*, section Fills), and an accepted
beat is written into the four buffer macros of its half at the slot that the
miss entry holds. When both beats are in, the slot becomes complete with the
OR of both error flags and the miss entry is freed. Any other beat is dropped
and pulses ``fill_drop``, which sets ``STATUS.FILL_DROPPED``.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - 0
     - L0
     - ``fetch_req_*`` captured in the port registers at the north edge
   * - 1
     - L1
     - 40-bit compare against all 64 slots, only complete slots match, the
       lowest index wins, slot index at the macros' read address
   * - 2
     - L2
     - the four macros of the requested half read at the slot
   * - 3
     - L3
     - ``fetch_rsp_*`` driven from registers beside the macros

The lookup latency is 3 cycles against the specification's limit of 5. Slots
are allocated in index order among slots that are not pending, and allocation
clears the complete bit, so no lookup matches a slot that a fill is writing.

Configuration
-------------

``FILTER_DEPTH`` is the top's only parameter. It is set once, after the trial
synthesis at 32, 64 and 96 entries, to the depth that brings the cell count
nearest the planned 48,000. The count at each depth is recorded in `Trial
synthesis`_. Depth 96 comes nearest, at 32,299 cells, so ``FILTER_DEPTH`` is
96 and the planned size is corrected to that measured count. No logic is
added to reach a size and no function is cut.

The enable, the prefetch distance and the sticky status bits are held in the
APB domain and cross to the core as one word by a request and acknowledge
handshake. The registers and the crossing are specified in *KATHAK-IPF
interface*, sections Registers and Configuration crossing.

Memories
--------

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 7 35 16 10 10

   * - Macro
     - Count
     - Use
     - Size (um)
     - Power each
     - Power
   * - ``fakeram7_256x34``
     - 8
     - tag copy, one way each: 32-bit tag, valid, parity
     - 8.93 x 42.0
     - 4 mW
     - 32 mW
   * - ``fakeregfile_64x64``
     - 8
     - buffer data, one 8-byte column each
     - 8.36 x 28.0
     - 3 mW
     - 24 mW
   * - ``fakeregfile_32x46``
     - 1
     - shadow queue: 40-bit line, 6-bit ID
     - 6.08 x 16.8
     - 2 mW
     - 2 mW

The macro power is the specification's estimate, 58 mW in all. A fill beat
writes the four buffer macros of its half, and a lookup reads the four of the
requested half.

The kit gives each macro one Liberty view, characterised at the typical
corner (0.70 V, 25 C), which is used at every corner. It has a 218 ps
clock-to-output, 50 ps setup and hold on every input, 25 fF on each clock pin
and 5 fF on each other input. Every timing and power figure that rests on
these views is an estimate. Sign-off derates the macros' timing by 10%, and
the budgets below take the same 10% on their setup and hold. The views carry
no internal clock latency, so it is taken as zero.

The kit's models of the two register files have the wrong ports, so the
project writes its own simulation models with the LEF's ports. In all three
models, address and enables are sampled at the rising edge and read data is
valid after that edge and held until the next read. A read and a write of one
address at the same edge read the old data. The 256x34 is single-port, so a
tag write and a probe never meet in one macro cycle.

Signal pins of all three macros lie on the left edge in M4, and their supply
pins are M4 rails across the macro. Macros are placed R0 or MY only, because
M4 pins turned by 90 degrees leave the track grid.

Clock structure
---------------

The clock enters at the east edge. Root gates sit near the centre of the
block.

.. list-table:: Root gates
   :header-rows: 1
   :widths: 20 40 40

   * - Gate
     - Serves
     - Enable
   * - probe path (top)
     - queue, tag copy, filter, miss table, and their macros
     - port-register valids and each unit's busy flag
   * - slot state (buffer)
     - slot lines, state and error flags
     - an allocation or a fill completion
   * - fill write (buffer)
     - ``wclk`` of the 8 buffer macros
     - an accepted beat
   * - lookup (buffer)
     - the CAM result registers, ``rclk`` of the 8 buffer macros, the
       response flags
     - a lookup in flight
   * - response data (buffer)
     - the 256-bit response data register
     - a read in flight

A gate's enable covers every write to a register or macro below it. Reads of
flops need no clock. Each macro's clock pin hangs on the gate of the flops
that it talks to, so the tag and queue macros are on the probe-path gate.

Leaf gates serve each filter entry, each buffer slot, each miss entry and each
wide data register (the port registers of ``enq_line``, ``tagw_*``,
``fetch_req_line`` and ``l2_fill_data``, the request line and the response
data), so that a write enable drives one gate and not 40 multiplexers. The
port-register gates are enabled by the raw valid pin. Every gate is an
``ICGx1_ASAP7_75t_R`` behind ``ipf_clock_gate``, with its test enable on
``scan_en``. The response data gate sat below the lookup gate at first. Its
enable implies the lookup enable, and the second gate level made it the latest
branch of the tree (460 ps at SS), so it now takes the core clock directly.

Note that a gate's enable is checked at the gate's clock pin, which leads the
registers below it by the gate's own delay and any buffers after it. A path
that ends at a gate enable therefore has about 200 ps less than one that ends
at a register (see `Stage budgets`_).

The block is idle when it is out of reset, the queue is empty, no miss entry
is allocated, and no lookup, tag write, fill or APB access is presented. Every
root gate is then closed. The enables are therefore built from port-register
valids and unit busy flags, never from a free-running counter. Standard-cell
power in the idle state must be at most 15% of its value in the sustained
workload, both at the typical corner.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - skew across core flops and macro clock pins, macro latency taken as
       zero
     - 80 ps
   * - insertion delay
     - 350 ps
   * - port registers from the mean clock arrival
     - sign-off's port-skew limit for ASAP7 (5% of the period or 30 ps)
   * - hold buffers
     - under 10% of standard-cell area

Port registers sit near the mean clock arrival and near their pins, because
the port budgets count from the mean arrival.

The tree is built in four steps.

#. Before the tree, gates on the port's clock become ``ICGx5_ASAP7_75t_SL``.
   A gate below them with at most 100 flops becomes ``ICGx4_ASAP7_75t_SL`` and
   drives its flops directly, without buffers. Such a gate with more than 20
   flops, or with flops spread over more than a 15 um square, is split: its
   flops are grouped by location into groups of at most 20 that each cover
   about that area, and each group gets a copy of the gate at its centre, on
   the same clock, enable and test enable. A root gate that clocks both flops and
   gates gets a copy that takes the gates onto a tree of their own. The SRAM
   clock pins that share a net with 100 flops or more are taken off the tree.
#. The tree builder buffers every other clock net with ``BUFx12_ASAP7_75t_SL``
   and clock wires estimated on M5, with its own latency balancing off. Each
   SRAM clock pin then joins the tree net of its own gate whose driver is
   nearest, through a ``BUFx24_ASAP7_75t_SL`` of its own beside the pin,
   since a macro clock pin loads its net as much as 50 flops.
#. A ``BUFx16f_ASAP7_75t_SL`` beside the ``clk`` pin takes every load of the
   port, since the port itself is driven by a ``BUFx2``. Every root gate
   whose branch ends after 320 ps at SS takes its clock from that buffer
   rather than from the end of the root tree. The test is repeated, because
   each gate moved loads the port buffer.
#. Every gate, and then every sink, that arrives more than 16 ps before the
   latest sink gets a chain of delay buffers in front of it, sized from the
   timed latency at SS and aimed 10 ps under the latest sink, because a chain
   lands some 15 ps late once placed. Gates are done from the root down, so
   that a branch moves as a whole. The APB tree then gets a chain at its root
   that brings its mean latency to the core tree's (see `Scan`_).

A gate that drives its flops directly keeps a buffer level out of the deepest
branches, but its own wire sets the clock-pin slew. In run ``r3`` gates of 40
to 46 flops spread over up to 29 um gave 57 to 101 ps at TT, against
sign-off's limit of 60 ps. Split into groups, the same flops see at most
37 ps (estimated after the tree of run ``r4``). The insert-pointer gate of the filter, with
96 flops and a tree of its own two levels below the probe-path gate, was the
latest branch of the whole tree until it became a split leaf gate.

The tree builder's own balancing padded every branch to the slowest estimate
that it made. The first tree built that way had an insertion delay of 805 ps
and a skew of 335 ps, with the tag macros latest.

Scan
----

The block has full scan in eight chains, equal in length within one flop.
After the floorplan, an odb script swaps every flop for ``SDFHx1`` of its
threshold flavour, so placed timing already includes scan flops. After global
placement a second odb script stitches the chains by location. Every clock
gate's test enable is tied to ``scan_en``. In ``shift`` both clocks come
from one tester source, and the APB tree alone is some 250 ps shorter than the
core tree. The APB tree is therefore delayed at its root to the core tree's
mean latency at SS, so that the APB-to-core crossings and the end of chain 7
hold, and the APB-domain flops close that chain behind a lockup latch. No chain ends on a
synchroniser's first stage. Each chain ends on a flop with a synchronous
reset, preferably one without an enable, so that ``scan_out`` is known once
the reset has been applied.

The scan ports ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in
the RTL with ``scan_out`` tied low, and the flow rewires them.

Floorplan
---------

The core is a rectangle 1.5 times as wide as it is tall, with the long sides
north and south. It is sized so that the standard cells of the first synthesis,
with every flop counted as ``SDFHx1``, and the macros fill 54% of it (see
`Outline`_). Height is rounded up to whole rows and width to whole sites. The
die adds a margin of 2.16 um on every side, a whole number of rows and of M4
and M5 tracks, so that macros flush with the core edge sit on the pin track
grid. The outline is fixed at RTL freeze.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Contents
     - Reason
   * - south edge, from the west corner
     - the 8 tag macros in four MY and R0 pairs, the compare logic directly
       north of them
     - the 272-bit tag read is compared beside its macros, and the filter
       and L2 request follow it
   * - south centre
     - filter and miss table
     - between the tag compare and the L2 pins
   * - south edge, east of the tag row
     - L2 request and fill pins (309), fill port registers
     - the L2 interface edge
   * - north edge, to the east corner
     - the 8 buffer macros in four MY and R0 pairs, read-data registers
       directly south of them
     - the 256-bit read is registered beside its macros and leaves at the
       north edge
   * - north centre
     - buffer tag CAM and lookup control
     - between the lookup pins and the buffer macros
   * - north edge, west part
     - tag-write pins and port registers
     - the tag write crosses the block in its second cycle
   * - west edge, mid-height
     - queue macro in MY with its pins facing east, enqueue and return pins
       beside it
     - the enqueue edge
   * - east edge
     - APB, clock, reset and scan pins, APB logic
     - few pins and a slow clock

Macros are flush with the core edge, so no short row beside them lacks taps.
The platform cuts rows back 2 um from every macro side. The macro rows take
most of their edges, because pairs of facing pin edges need wide channels (see
`Macro channels`_). Buffer macros of columns c and c+4 face each other across
one channel, because they hold the two halves of the same 64 response bits.
Signals route on M1 to M7 (the router starts at M2), and M5 to M7 route over
the macros, which block M1 to M4 only.

Power grid
----------

The block's supply pins are its M9 straps. Signals never use M8 or M9.

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 12 12 18 18 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Function
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - north-south
     - 0.12
     - 5.4
     - straps joining the rails to M6
   * - M5, macro grid
     - north-south
     - 0.12
     - 1.08
     - over every macro, joining its M4 supply rails to M6
   * - M6
     - east-west
     - 0.288
     - 5.4
     - straps, crossing over the macros
   * - M7
     - north-south
     - 0.288
     - 5.4
     - straps joining M6 to M8
   * - M8
     - east-west
     - 1.6
     - 10.8
     - mesh, pitch set by the macro rows' current
   * - M9
     - north-south
     - 1.6
     - 10.8
     - mesh and supply pins

M6 and M8 both run east to west, so they cross nowhere. The M7 straps are
what joins them, and without M7 the grid below M8 would have no path to the
M9 pins. The vias between M6 and M7 use a cut pitch of 0.078 um, because the
kit's deck wants 45 nm between V6 cuts (V6.S.1-2-3) and pdngen's default
leaves 34 nm. The vias between M8 and M9 use a cut pitch of 0.114 um, above
the 0.097 um that V8's 40 nm cut and 57 nm spacing need. The platform gives
M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021), so
the flow sets 8.4e-3 and 8.9e-3 kohm/um from the extraction rules first.

The static drop from the M9 pins must stay within 3% of the supply on each
rail, 18.9 mV at 0.63 V. A grid and drop analysis with the macro power above
runs at the floorplan, before placement work starts. Sign-off then measures
each rail at SS, at the power of the sustained workload at that corner.

Derivations
-----------

Every figure in this section is an estimate. Cell delays are read from the
kit's SS Liberty (0.63 V, 100 C), with rise and fall followed separately along
each path, at each net's load of pin capacitance and estimated wire. Wire is
taken at 0.173 fF/um and 32.3 ohm/um, the platform's signal estimate, and its
own RC is added by the Elmore approximation. Every figure that rests on an
SRAM view is an estimate twice over, because those views are typical-only.

Port budgets
~~~~~~~~~~~~

A port's internal budget is the period, less the setup uncertainty, less the
external delay that the specification gives its edge. Budgets count from the
mean clock arrival at the registers. Minimum input and output delays are 0,
each input is driven by ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF.

.. list-table:: Internal budget per edge in ``func``
   :header-rows: 1
   :widths: 24 16 18 22 20

   * - Edge and ports
     - Period (ps)
     - External (ps)
     - Internal (ps)
     - Used by a port register (ps)
   * - west, ``enq_*``, ``ret_*``
     - 1176
     - 530
     - 1176 - 35 - 530 = 611
     - in 110, out 180
   * - north, ``tagw_*``, ``fetch_*``
     - 1176
     - 470
     - 1176 - 35 - 470 = 671
     - in 110, out 180
   * - south, ``l2_*``
     - 1176
     - 640
     - 1176 - 35 - 640 = 501
     - in 110, out 180
   * - east, ``apb_*``
     - 10000
     - 5000 (50%)
     - 10000 - 35 - 5000 = 4965
     - as above
   * - east, ``rst_n``, ``scan_in``, ``scan_out``
     - 1176
     - 588 (50%)
     - 1176 - 35 - 588 = 553
     - see below

An input into a plain port register uses the driver and about 10 um of wire
(31 ps), the register's setup (19 ps in LVT) and the register's allowed offset
from the mean arrival, taken as 5% of the period (59 ps), about 110 ps in all.
An output uses the register's clock to output into 4 fF and 30 um of wire
(118 ps) and the same offset, about 180 ps. Every edge leaves a wide margin
for these.

Two kinds of input path do more inside the cycle and set the real margin.

.. list-table:: Input paths that end at a clock gate, south edge
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cell
     - ps
   * - driver at the pin and 20 um of wire
     - ``BUFx2`` (RVT)
     - 39
   * - ``l2_req_ready`` buffer to 20 register groups
     - ``BUFx6f``
     - 38
   * - transfer, per register group
     - ``AND2x2``
     - 26
   * - enable, OR reset
     - ``AO21x1``
     - 21
   * - gate enable setup
     - ``ICGx1_ASAP7_75t_R``
     - 67
   * - gate clock lead (its own delay)
     - ``ICGx1_ASAP7_75t_R``
     - 154
   * - OCV, 5% of the data path and 10 ps of clock
     -
     - 16
   * - total against 501
     -
     - 361, slack 140

``l2_req_ready`` is the one input used within its cycle, by the request
handshake, and the table above is its path. The valid pins of the port
registers (``enq_valid``, ``tagw_valid``, ``fetch_req_valid``,
``l2_fill_valid``) drive their leaf gate's enable directly, through only the
OR with the reset, so they need about 300 ps, and the tightest of them is
``l2_fill_valid`` against 501. ``scan_en`` reaches the scan enable of every
flop and gate through a tree of four levels of fanout 16. It is held constant
in both signed-off modes and is not timed.

In ``shift`` every port is held to 50% of the 10 ns period, so each has
10000 - 35 - 5000 = 4965 ps inside, and no shift path is limited by setup.
Shift paths are limited by hold, with 10 ps of uncertainty, which is why the
chains are stitched by location and the APB part sits behind a lockup latch.
For every input the minimum internal delay to its register must exceed the
register's hold time, 10 ps, and any lag of the register behind the mean
arrival, since the minimum external delay is 0.

Stage budgets
~~~~~~~~~~~~~

Every stage has 1176 - 35 = 1141 ps. LVT is the first threshold for logic,
flops and clock buffers, and the tables use LVT unless they say otherwise. The
clock gates are the RVT ``ICGx1_ASAP7_75t_R`` that the wrapper instantiates.
Since the platform bars the ``*xp*`` cells, wide ANDs and ORs are trees of
``AND4x1`` and ``OR4x1``, and there is no inverting 4-input cell.

The filter check-and-insert is the critical stage, and it must stay in one
cycle so that back-to-back duplicates are caught. The registered miss line is
broadcast to every entry's comparator and to every entry's line flops, 2 loads
an entry for each of its 40 bits. Each entry compares 40 bits, ANDs them with
its valid bit, and the hits are ORed across all entries. The hit then selects
the insert, which is broadcast again to every entry's gate enable. The filter
region is taken at 24 um2 an entry and 60% density (a side of 36, 51 and
62 um at depth 32, 64 and 96). Each leaf buffer serves 12 entries.

.. list-table:: Filter check-and-insert, LVT (ps)
   :header-rows: 1
   :widths: 46 16 12 12 14

   * - Step
     - Cell
     - 32
     - 64
     - 96
   * - launch register, clock to output
     - ``SDFHx1``
     - 80
     - 80
     - 80
   * - line trunk buffer, to 3, 6 or 8 leaves
     - ``BUFx12f``
     - 42
     - 62
     - 81
   * - line leaf buffer, 12 entries, 24 loads
     - ``BUFx4f``
     - 64
     - 66
     - 68
   * - bit compare
     - ``XNOR2x2``
     - 49
     - 49
     - 49
   * - match, 41 to 11
     - ``AND4x1``
     - 20
     - 20
     - 20
   * - match, 11 to 3
     - ``AND4x1``
     - 20
     - 20
     - 20
   * - match, 3 to 1
     - ``AND4x1``
     - 22
     - 22
     - 22
   * - hit OR, level 1
     - ``OR4x1``
     - 49
     - 49
     - 49
   * - hit OR, level 2
     - ``OR4x1``
     - 65
     - 65
     - 65
   * - hit OR, level 3
     - ``OR2x2``, ``OR4x1``, ``OR4x1``
     - 40
     - 63
     - 91
   * - hit OR, level 4
     - ``OR2x2``
     -
     -
     - 44
   * - insert select
     - ``NOR2x1``
     - 27
     - 30
     - 27
   * - enable trunk buffer
     - ``BUFx12f``
     - 33
     - 50
     - 65
   * - enable leaf buffer, 12 entries
     - ``BUFx4f``
     - 44
     - 47
     - 48
   * - entry enable, OR reset
     - ``AO21x1``
     - 24
     - 24
     - 24
   * - data path
     -
     - 579
     - 647
     - 753
   * - gate enable setup
     - ``ICGx1_ASAP7_75t_R``
     - 68
     - 68
     - 68
   * - gate clock lead, 41 flops on the gate
     - ``ICGx1_ASAP7_75t_R``
     - 154
     - 154
     - 154
   * - OCV, 5% of the data path and 10 ps of clock
     -
     - 39
     - 42
     - 48
   * - total
     -
     - 840
     - 911
     - 1023
   * - slack against 1141
     -
     - 301
     - 230
     - 118
   * - total with RVT logic and flops
     -
     - 1044
     - 1129
     - 1268
   * - slack with RVT
     -
     - 97
     - 12
     - -127

The two gate rows cost 222 ps, and the 80 ps skew limit comes out of the
slack as well. At depth 96 the stage meets timing only in LVT, with about
118 ps before skew, so SLVT is kept for the filter and lookup compares within
its 25% of cells. The filter is timed at placement at the chosen depth before
RTL freeze, and long paths are fixed in the RTL.

.. list-table:: Tag stage, LVT (ps)
   :header-rows: 1
   :widths: 54 22 24

   * - Step
     - Cell
     - ps
   * - macro clock to output, 218 ps and 10%
     - ``fakeram7_256x34``
     - 240
   * - read-data net, 25 um
     -
     - 3
   * - parity over 34 bits, five levels
     - ``XOR2x2``
     - 157
   * - parity check, sixth level
     - ``XNOR2x2``
     - 34
   * - way hit: compare, valid and parity
     - ``AND4x1``
     - 57
   * - OR of 4 ways, 25 um
     - ``OR4x1``
     - 68
   * - OR of 8 ways, across the row
     - ``OR2x2``
     - 41
   * - miss, probe and not hit
     - ``NOR2x1``
     - 19
   * - register setup
     - ``SDFHx1``
     - 8
   * - OCV, 5% of the cells after the macro and 10 ps of clock
     -
     - 29
   * - total against 1141
     -
     - 656, slack 485

The parity tree is longer than the 32-bit compare, which takes an
``XNOR2x2`` and two ``AND4x1`` levels, so parity joins at the last AND level. In RVT
the stage takes 796 ps. Only the result and the line are registered, so the
272-bit read never leaves its macros.

.. list-table:: Lookup CAM to the buffer macros' read address, LVT (ps)
   :header-rows: 1
   :widths: 54 22 24

   * - Step
     - Cell
     - ps
   * - lookup-line port register, clock to output
     - ``SDFHx1``
     - 80
   * - line trunk buffer, to 6 leaves, 50 um region
     - ``BUFx12f``
     - 64
   * - line leaf buffer, 11 slots
     - ``BUFx4f``
     - 49
   * - bit compare
     - ``XNOR2x2``
     - 37
   * - match, three levels, complete bit included
     - ``AND4x1``
     - 106
   * - any of 4 slots, any of 16
     - ``OR4x1``
     - 96
   * - first group of 16, select and one-hot
     - ``NOR2x1``, ``AND2x2``
     - 60
   * - index multiplexer, 4 to 1
     - ``AO22x1``, ``OR2x2``
     - 62
   * - address buffer to 8 macros, 70 um
     - ``BUFx12f``
     - 100
   * - macro address setup, 50 ps and 10%
     - ``fakeregfile_64x64``
     - 55
   * - OCV, 5% of the data path and 10 ps of clock
     -
     - 43
   * - total against 1141
     -
     - 752, slack 389

The lowest-index rule is a tree priority encoder of radix 4, whose longest
chain is the one in the table. In RVT the stage takes 959 ps.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro input needs 50 ps of hold in the views, taken as 55 ps with the
10% margin, plus the 10 ps hold uncertainty and any lag of the macro's clock
pin behind the flop that launches the input. At FF in LVT, after the 5% early
derate, such a flop gives 36 ps of clock to output and each ``BUFx2`` about
11.5 ps (16.7 ps for the last one into the 5 fF pin).

.. list-table:: Hold buffers at the macro inputs, FF, LVT
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro clock lag behind the launching flop
     - 0 ps
     - 40 ps
     - 80 ps
   * - delay to add (55 + 10 + lag - 36)
     - 29 ps
     - 69 ps
     - 109 ps
   * - ``BUFx2`` per input
     - 3
     - 6
     - 10
   * - area for 1,034 inputs (0.0729 um2 each)
     - 226 um2
     - 452 um2
     - 754 um2

The 1,034 inputs are the macros' inputs less their clocks and the tied write
masks (44 per tag macro, 78 per buffer macro and 58 for the queue macro), all
taken as driven straight from a flop, which makes the count an upper bound.
The hold buffers must stay under 10% of standard-cell area, about 470 um2
at the planned 4,710 um2. A macro clock pin that lags its launching flops by
40 ps therefore takes almost all of that allowance, which is why each macro
hangs on the tree of the flops that it talks to.

Macro channels
~~~~~~~~~~~~~~

The macros' signal pins leave their left edge on M4 and must turn north or
south in the channel beside them. The vertical layers in a channel are M3 and
M5. M7 and the layers over the macros add capacity that is kept as margin.

.. list-table:: Routing pitches (um)
   :header-rows: 1
   :widths: 12 18 20 50

   * - Layer
     - Direction
     - LEF pitch
     - make_tracks
   * - M2
     - east-west
     - 0.036
     - 7 tracks a 0.27 um row, 0.036 apart
   * - M3
     - north-south
     - 0.036
     - 0.036
   * - M4
     - east-west
     - 0.048
     - 0.048
   * - M5
     - north-south
     - 0.048
     - 0.048
   * - M6
     - east-west
     - 0.064
     - 0.064
   * - M7
     - north-south
     - 0.064
     - 0.064

Half of the M3 and M5 tracks in a channel are taken as free for macro pins,
because the rest serve the cells in the channel, their hold buffers and the
M5 straps. That gives 0.5 x (1/0.036 + 1/0.048) = 24.3 tracks per um. A
channel that is to hold a column of cells also needs 2 um of rows between the
two 2 um cut-backs, 6 um in all.

.. list-table:: Channel widths
   :header-rows: 1
   :widths: 44 28 28

   * - Quantity
     - Tag row
     - Buffer row
   * - macro width x height (um)
     - 8.93 x 42.0
     - 8.36 x 28.0
   * - signal pins per macro, left edge, M4
     - 79, 0.53 um apart
     - 208, 0.096 um apart
   * - pins in a channel shared by an MY and R0 pair
     - 158
     - 416
   * - width for the pins, rounded up to 0.1 um
     - 158 / 24.3 = 6.5 um
     - 416 / 24.3 = 17.2 um
   * - channel width, at least 6 um
     - 6.5 um
     - 17.2 um
   * - rows left in the channel
     - 2.5 um
     - 13.2 um
   * - row length, 4 pairs
     - 4 x (2 x 8.93 + 6.5) = 97.4 um
     - 4 x (2 x 8.36 + 17.2) = 135.7 um
   * - row length with a channel for each macro
     - 8 x 8.93 + 8 x 6.0 = 119.4 um
     - 8 x 8.36 + 8 x 8.6 = 135.7 um

Facing pairs save 22 um in the tag row and cost nothing in the buffer row,
where they also bring both halves of a response column to one place. On a
164 um edge the tag row takes 59%, which leaves about 66 um east of it for
the 309 L2 pins (about 30 um at two M5 tracks each) and their registers. The
buffer row takes 83%, which leaves 28 um at the west end for the 44 tag-write
pins. With half an edge for each row, the channels would be under 4 um and
hold no row at all.

Outline
~~~~~~~

The outline is computed from the first synthesis by

    A_core = (A_cells + N_flops x (0.3645 - A_flop) + A_macros) / 0.54

with height sqrt(A_core / 1.5) rounded up to whole 0.27 um rows and width 1.5
times that rounded up to whole 0.054 um sites. ``SDFHx1`` covers 0.3645 um2
and the synthesised ``DFFHQNx1`` 0.2916 um2, so each flop adds 0.0729 um2
when scan swaps it.

.. list-table:: Outline from the plan's figures
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Plan
   * - cell area at synthesis
     - about 4,200 um2
   * - flops
     - about 7,000
   * - added by the scan swap, 7,000 x 0.0729
     - about 510 um2
   * - macros, 8 x 375.06 + 8 x 234.08 + 102.14
     - 4,975 um2
   * - core, (4,200 + 510 + 4,975) / 0.54
     - about 17,935 um2
   * - core, width x height
     - about 164.0 x 109.4 um
   * - die, with 2.16 um on every side
     - about 168.4 x 113.7 um

Sizing from the synthesised flops alone would have put the placed utilisation
at about 57% after the swap. Taps are added at the floorplan and are not in
the formula.

.. list-table:: Outline at each depth (from the trial synthesis)
   :header-rows: 1
   :widths: 16 16 12 20 18 18

   * - ``FILTER_DEPTH``
     - Cell area (um2)
     - Flops
     - With scan flops (um2)
     - Core (um)
     - Die (um)
   * - 32
     - 4,003
     - 6,746
     - 4,495
     - 162.432 x 108.270
     - 166.752 x 112.590
   * - 64
     - 4,751
     - 8,090
     - 5,340
     - 169.344 x 112.860
     - 173.664 x 117.180
   * - 96
     - 5,384
     - 9,434
     - 6,072
     - 175.392 x 116.910
     - 179.712 x 121.230

The standard-cell area excludes the macros and counts each flop as synthesis
mapped it. The run record of the trial synthesis gives the commands.


Trial synthesis
~~~~~~~~~~~~~~~

The trial synthesis runs the full RTL at each depth with the flow's synthesis
settings and counts cells per module. Its run record gives the commands.

.. list-table:: Cells per module at each depth (from the trial synthesis)
   :header-rows: 1
   :widths: 12 9 9 9 9 9 9 9 9 9

   * - ``FILTER_DEPTH``
     - top
     - queue
     - tag copy
     - filter
     - miss table
     - buffer
     - APB
     - crossing
     - total
   * - 32
     - 1,118
     - 3,196
     - 2,880
     - 3,446
     - 3,692
     - 10,850
     - 17
     - 101
     - 25,300
   * - 64
     - 1,150
     - 3,368
     - 2,880
     - 6,911
     - 3,762
     - 11,093
     - 17
     - 101
     - 29,282
   * - 96
     - 1,182
     - 3,250
     - 2,880
     - 10,165
     - 3,744
     - 10,960
     - 17
     - 101
     - 32,299

Counts are Yosys's, each unit with its submodules, and the tag copy, buffer
and queue include their macros. Each 32 filter entries move the count by
about 3,500 cells, nearly all of them in the filter. No depth in the accepted
range of 32 to 96 comes near the 48,000 cells first planned, and no logic is
added to reach a size. ``FILTER_DEPTH`` is therefore 96, the depth nearest
48,000, and the planned size of the block is corrected to the measured 32,299
cells.

Static drop
~~~~~~~~~~~

At 0.63 V the tag row draws 8 x 4 mW / 0.63 V = 50.8 mA on each rail, 6.35 mA
a macro, over 375 um2 each, so 16.9 uA/um2. A buffer macro draws
3 mW / 0.63 V = 4.76 mA over 234 um2, so 20.3 uA/um2. All 17 macros draw
92.1 mA. The limit is 3% of 0.63 V, 18.9 mV per rail.

Sheet resistances are from the kit's extraction rules: 0.456 ohm per square on
M5, 0.380 on M6, 0.400 on M7 and 0.338 on M8. Each strap is taken as carrying
the current of its own band (its pitch) uniformly between the straps above
that feed it, so its largest drop is j x band x feed^2 x rho / (8 x width).
The M9 straps are the supply pins and are taken as ideal at the block.

The M5 macro grid carries a tag macro's current only between the M6 straps
that cross over the macro. With M6 every 5.4 um the M5 drop is
16.9 uA/um2 x 1.08 x 5.4^2 x 0.456 / (8 x 0.12) = 0.25 mV. Fed only at the
row's north edge, the same eight straps a rail would carry the whole 6.35 mA
over 42 um and drop 6.35 mA x 0.456 x 42 / (2 x 8 x 0.12) = 63 mV, over three
times the limit. The M5 to M6 vias in the macro grid are therefore required.

.. list-table:: Drop over the macro rows, macro current alone (mV)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Layer
     - Tag, M8 at 21.6
     - Tag, M8 at 10.8
     - Buffer, M8 at 21.6
     - Buffer, M8 at 10.8
   * - M8, fed every 21.6 um by M9
     - 4.50
     - 2.25
     - 5.41
     - 2.71
   * - M7, fed by M8
     - 7.85
     - 1.96
     - 9.43
     - 2.36
   * - M6, fed every 10.8 um by M7
     - 1.76
     - 1.76
     - 2.11
     - 2.11
   * - M5 macro grid, fed every 5.4 um by M6
     - 0.25
     - 0.25
     - 0.30
     - 0.30
   * - vias V4 to V8
     - 0.99
     - 0.75
     - 1.19
     - 0.90
   * - total
     - 15.4 (2.4%)
     - 7.0 (1.1%)
     - 18.5 (2.9%)
     - 8.4 (1.3%)

The via row counts the cuts that fit each crossing at the cut pitches above,
at the platform's resistance per cut. With M8 at the M9 pitch the buffer row
alone would use almost the whole 18.9 mV before any standard cell draws
current. M8 is therefore laid at 10.8 um, which leaves about 10 mV of the
budget for the cells under and around the macro rows. The estimate is
pessimistic in taking the macro density over whole bands, and the drop
analysis at the floorplan decides. That analysis, on the grid of the table in
`Power grid`_ with the 58 mW of macro power, reads 4.63 mV (0.73%) on VDD and
5.54 mV (0.88%) on VSS. The M7 straps at 5.4 um rather than 10.8 um took most
of the M7 term out, and the run record of the supply grid gives each variant
tried. The top's drop from its bumps to the M9
pins comes on top of this one.

Sustained rate
~~~~~~~~~~~~~~

The sustained workload is defined in *KATHAK-IPF interface*, section Sustained
operation and latencies. L is the L2 latency from the request transfer to the
first beat, 24 cycles at most.

.. list-table:: Sustained rate
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Arithmetic
     - Value
   * - fill bandwidth
     - 32 B x 850 MHz (32 B / 1.176 ns)
     - 27.2 GB/s (27.21)
   * - cycles that must carry a beat
     - 27.0 / 27.21
     - 99.2%
   * - lines a cycle
     - 1 beat a cycle / 2 beats a line
     - 0.5
   * - miss-entry residency
     - allocation, request, transfer, L, second beat, accept and free
     - L + 4 = 28 cycles
   * - entries in use
     - 0.5 x 28
     - 14 of 16
   * - longest L that holds the rate
     - 16 / 0.5 - 4
     - 28 cycles
   * - probes in flight
     - from Q2 to the filter result
     - at most 3
   * - credit without the request queue
     - (16 - 3) x 2 beats / 28 cycles
     - 0.93 beats a cycle
   * - credit with the request queue
     - 16 + 4 slots, 3 probes held in queue slots
     - all 16 entries usable
   * - tag port, same-line entries merged
     - 0.5 probes + 0.5 tag writes a cycle
     - 1.0 of 1.0
   * - tag port, without the merge
     - 1.0 probes + 0.5 tag writes a cycle
     - 1.5 of 1.0
   * - lead time at distance 32
     - 6 + 1 + L + 1 + 2 = 34 cycles to visible, against at most 32
       entries ahead
     - 2 cycles short

The residency counts the edge of allocation (M), the request presented after
R, the transfer one edge later, L cycles to the first beat, one more to the
second, and the edge that registers it and frees the entry. One cycle more or
less follows the RTL and is measured by the testbench. Without the request
queue, a credit held for each probe in flight keeps about 3 entries idle and
the rate falls below the goal. With it, the in-flight probes hold queue slots
instead, so all 16 entries can be busy.

The tag port is fully used in the sustained workload, with no spare cycle.
The rate holds because probes and tag writes alternate, and a probe that meets
a write moves one cycle later through the holding register while merged
entries keep the scan pointer moving. The goal of 0.995 entries a cycle leaves
one lost probe in 200 cycles.

At one entry a cycle, fetch reaches an entry at most about 32 cycles after its
enqueue, because the queue holds 32 entries. Its line is visible to lookups
34 cycles after the enqueue at L = 24, so at the full rate a lookup arrives
about 2 cycles before its line is complete and fetch has to wait for it. The
rate targets do not depend on this, but prefetching is timely at the full rate
only for L of 22 cycles or less.
