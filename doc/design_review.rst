KATHAK-IPF design review
========================

The plan was given, together with the requirements, to reviewers who had no
part in writing it. They worked concrete cases through it step by step,
recomputed its budgets, and reported only the faults that they could show with
a failing case. The plan was fixed before any design work started. A second
review of the fixed plan found the last two cases (S1 and S2).

Testbench runs are named by their plusarg (``+test=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Sequential 32-byte fetch blocks put every line in the queue twice.
       Once fetch uses the prefetched lines, L1 sends about 0.5 tag writes a
       cycle, and each takes a tag-copy cycle from the probes. Only half the
       entries can then be probed, and fetch overtakes the scan pointer
       within about 64 cycles.
     - high
     - Consecutive entries with the same line are scanned as one probe,
       unless a flush comes between them.
     - ``+test=workload``, with one tag write for each line taken from the
       buffer
   * - R2
     - A credit held for every probe in flight kept about 3 of the 16 miss
       entries idle, and at an L2 latency of 24 cycles the fill rate fell
       below one beat a cycle.
     - medium
     - A 4-entry request queue sits between the filter and the miss table,
       and the credit counts free entries plus free queue slots.
     - ``+test=workload`` at an L2 latency of 24 cycles
   * - R3
     - The south input budget was stated as 536 ps, but 1176 - 35 - 640
       leaves 501 ps before the port register's setup.
     - low
     - The figure is corrected. Port registers sit near the mean clock
       arrival and near their pins.
     - sign-off port timing at SS on the routed design
   * - R4
     - The buffer's slot flops, macro writes and macro reads are on three
       differently gated paths. With all three on the lookup gate, fills
       that land during a fetch stall mark their slots complete while the
       macro writes get no clock, and a later lookup returns the previous
       line's bytes with no error.
     - high
     - A gate's enable covers every write below it. The macros' ``wclk`` is on
       the fill gate and ``rclk`` on the lookup gate, and the slot-state gate
       opens on an allocation or a fill completion.
     - ``+test=review_fill``: lookups stalled for 200 cycles while fills land,
       then every line checked, and a lookup with nothing in flight
   * - R5
     - With an asynchronous reset and a two-stage synchroniser, a lookup or
       tag write in the first cycle after the reset ends is captured by a
       register still held in reset, and fetch waits for a response that
       never comes.
     - high
     - Both resets are synchronous, registered once at the port and timed as
       inputs. A transfer in the cycle after the first edge that samples the
       reset high is taken on every port.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - R6
     - With toggle synchronisers, a core reset alone reloads the
       configuration after an odd number of APB writes and not after an even
       number, so the engine can stay disabled while APB reads back
       ``ENABLE`` = 1. An APB reset alone has the mirror fault.
     - high
     - After either reset the core ends with the values that APB reads back.
       The core asks for the word from the second edge of its reset and takes
       none before the edge after the reset ends, so a word sent during the
       reset carries the register values from the start of its transfer, and
       a later write follows in a second transfer. The APB side sends its
       reset values once when it leaves its own reset.
     - ``+test=reset_core``, ``+test=reset_apb``, each after one and after
       two ``CONTROL`` writes
   * - R7
     - A fill beat that carries the ID of a freed miss entry is written into
       the slot that the entry last held, which is complete, so fetch reads
       corrupt bytes without an error. A repeated beat can leak an entry, and
       after 16 leaks prefetching stops.
     - high
     - A beat is written only for an outstanding entry whose request has been
       transferred and whose beat of that index has not arrived. Any other
       beat is dropped and sets ``STATUS.FILL_DROPPED``.
     - ``+test=review_fill``: a fill for a free ID and a repeated beat, with every
       complete slot and the status bit checked
   * - R8
     - At distance 16, with ``l2_req_ready`` held low, fetch returns move the
       head past the stopped scan pointer. The modular difference then reads
       60, and scanning stays blocked for 60 entries after ready rises.
     - medium
     - When a return moves the head past the scan pointer, the scan pointer
       takes the head's value in the same cycle.
     - ``+test=review_scan``: the next request after ready rises is for the head's
       line
   * - R9
     - A synchronous reset needs a clock edge, but in the idle state every
       root and slot gate is closed. A core reset from idle then leaves
       complete slots valid, and a lookup in the first cycle after it hits on
       stale data. At power-up, random state can keep the gates shut through
       the whole reset.
     - high
     - Every clock gate is open while its domain is in reset, and the idle
       state is defined as out of reset.
     - ``+test=reset_core`` (reset from idle, lookup in the first cycle
       after), and the four-state reset simulation
   * - R10
     - The outline was sized from the first synthesis, whose flops are
       ``DFFHQNx1``. Swapping about 7,000 of them for ``SDFHx1`` adds about
       510 um2 and puts the placed utilisation at about 57%.
     - medium
     - The outline is sized with every flop counted as ``SDFHx1``.
     - the floorplan check in CI, reading utilisation from the placed
       database after the scan swap
   * - R11
     - On a 173 um edge, half an edge leaves 15 um for the tag row's channels
       and 20 um for the buffer row's, under 4 um each. With rows cut back
       2 um from every macro side, no channel holds a row, a read-data
       register or a hold buffer.
     - high
     - The macro rows take most of their edges, and channel widths and
       pairing are derived from the pin counts before the outline is fixed.
     - the floorplan check in CI (channel widths and rows), and global-route
       overflow
   * - R12
     - A unit-by-unit count gives 17,000 to 29,000 cells, and every 32
       filter entries move it by 3,000 to 4,400, so no accepted
       ``FILTER_DEPTH`` reaches the planned 48,000.
     - medium
     - A trial synthesis at 32, 64 and 96 counts cells per module. The depth
       nearest 48,000 is taken and the planned size is corrected to the
       measured count. Nothing is padded or cut.
     - the Trial synthesis table of the specification
   * - R13
     - Gate by gate in RVT at SS, the filter check-and-insert at depth 96
       and the tag stage take far longer than the plan's 500 and 450 ps, so
       setup binds.
     - high
     - LVT is the first threshold, SLVT is kept for the compares within its
       25% of cells, every stage is budgeted gate by gate, and the filter is
       timed at placement at the chosen depth before RTL freeze.
     - placed timing at SS with scan flops, clock gates, 5% OCV and
       uncertainty
   * - R14
     - M6 and M8 both run east to west, so without M7 straps the grid below
       M8 has no path to the supply pins. Over the tag row, the macros'
       current (50.8 mA at 0.63 V) must also not run along the light M5
       straps, which would drop about 63 mV over the macro height against a
       limit of 18.9 mV.
     - high
     - M7 straps join M6 to M8, M6 crosses over the macros and joins their M5
       grids, and the M8 pitch above the macro rows is sized for their
       current. A drop analysis runs at the floorplan.
     - grid and IR analysis at the floorplan with 4, 3 and 2 mW per macro,
       then sign-off ``ir`` on each rail
   * - S1
     - A reset sweep of the tag copy, writing every way invalid over 256
       cycles, would overwrite L1 tag writes taken in the first cycles after
       the core reset. The copy would then miss lines that L1 holds, against
       the rule that a transfer after reset is taken.
     - medium
     - There is no sweep. One set-initialised flop per set is cleared by the
       reset, a probe of an uninitialised set misses, and the first write to
       a set writes all eight ways, the addressed one valid.
     - ``+test=review_scan``: a tag write in the first cycles after reset, then
       probes of the written line and of another line of that set
   * - S2
     - ``enq_flush`` sampled at the same edge as an enqueue had no defined
       outcome, so the testbench and the RTL could each keep or drop the new
       entry, and a later return of its ID could match or not.
     - medium
     - Settled in the interface. A flush removes the entries accepted at
       earlier edges, the entry accepted at the same edge becomes the new
       head, a return at the same edge is applied first, and a returned ID
       that matches no entry is ignored.
     - ``+test=review_scan``, ``+test=ordering``

Findings while deriving the budgets
-----------------------------------

Working the budgets of the specification through gate by gate gave five
more findings against the plan. They change no function, and each has a run
or check that shows it.

.. list-table:: Budget findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The filter's write enable ends at the enable pin of each entry's
       clock gate, not at a flop. The gate's enable setup and its lead over
       its own flops add about 220 ps to the plan's 1,020 ps, so depth 96 in
       RVT misses the period.
     - high
     - LVT first, SLVT allowed for the compare. Timed at placement: the
       filter has more than 58.8 ps of slack on every endpoint.
     - placed timing at SS, ``runs/placed_timing.rst``
   * - B2
     - The plan's tag-row current of 45.7 mA is taken at 0.70 V. At the
       block's 0.63 V it is 50.8 mA, so the M5-only drop of review row R14
       is 3.35% and not 2.7%.
     - medium
     - None needed beyond R14's fix: M6 crosses the macros every 5.4 um and
       the M5 macro grid then drops about 0.25 mV.
     - grid and IR analysis at the floorplan
   * - B3
     - M8 at the M9 pitch of 21.6 um leaves 15.4 mV of macro drop under the
       tag row and 18.5 mV under the buffer row, against 18.9 mV, with
       nothing left for the cells.
     - high
     - M7 straps at 5.4 um and M8 and M9 at 10.8 um. The floorplan analysis
       reads 0.73% on VDD and 0.88% on VSS with the macro power.
     - ``runs/floorplan_grid.rst``
   * - B4
     - Every macro input needs 50 ps of hold. If a macro's clock lags its
       launching flops by 40 ps, each of about 1,000 inputs needs up to six
       buffers, close to the whole 10% hold-buffer allowance.
     - medium
     - The macro clock pins hang on the register tree of the flops that
       they talk to, so they do not lag.
     - clock report and hold-buffer area after the tree
   * - B5
     - At the sustained rate a line becomes visible about 34 cycles after
       its enqueue at an L2 latency of 24, while fetch reaches an entry at
       most about 32 cycles after its enqueue, because the queue holds 32.
       Prefetch is therefore timely only up to an L2 latency of about 22.
     - low
     - None: the rate goals hold, and the queue depth is the specification's.
       The tag port is also fully used in that workload (0.5 probes and 0.5
       tag writes a cycle), which the merge of same-line entries makes
       possible.
     - ``+test=workload``

Findings from the layout
------------------------

The clock report of the first tree gave one finding that changed the RTL, and
the routed clock of run ``r3`` two more that changed the clock structure.

.. list-table:: Layout findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The response data gate sat below the lookup gate, so its 256 flops
       were reached through two gate levels and two trees. With the tree
       builder's balancing off, this branch was the latest of the block at
       460 ps (SS), 110 ps over the insertion limit.
     - high
     - The gate takes the core clock directly. Its enable (a read in flight
       or reset) implies the lookup enable, so the gated clock is the same.
     - every bench run on the changed RTL; clock report of run ``r2``
   * - C2
     - A leaf gate drives its flops directly. The miss entries' gates, with 46
       flops spread over up to 24 x 19 um, and the other gates of 40 to 44
       flops gave 57 to 101 ps of clock-pin slew at TT once routed (run
       ``r3``), against the limit of 60 ps.
     - high
     - Each leaf gate of more than 20 flops is split by flop location, one
       copy of the gate for each group of at most 20, at the group's centre.
       The copies share clock, enable and test enable, so the clock is the
       same.
     - equivalence and clock slew in the whole sign-off of run ``r4``
   * - C3
     - The filter's insert-pointer gate (96 flops) had a tree of its own two
       levels below the probe-path gate and was the latest branch of the
       block, while the tag macros, of 25 fF each, hung on trunk nets of the
       probe tree and slowed every branch below them. The insertion delay of
       run ``r3`` was 346.9 ps at SS against 350.
     - medium
     - The insert-pointer gate drives its flops directly and is split as in
       C2. Every rehung SRAM clock pin has a buffer of its own beside it. The
       probe-path and slot gates are copied so that their leaf gates have a
       tree apart from their flops.
     - clock report of run ``r4``

Release 1.1 change
------------------

The plan of the ``FILL_ERROR`` change (*KATHAK-IPF release 1.1 change*) was
given to one reviewer with only the changed specification (*KATHAK-IPF
interface*, sections Fills, Registers, Configuration crossing and Resets)
and the crossing's patched RTL. The reviewer worked 26 cases through it that
passed (every kind of ``STATUS`` write, errored beats around the capture of
a clear, each reset alone with a clear pending or in flight, the first
access after each reset, the 6-cycle read bound, the clock leaf choice, the
cone comparison and the dead-cell sweep) and found these faults.

.. list-table:: Review findings, release 1.1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The new synchroniser's first stage joins chain 7 after the first stage
       of the ``FILL_DROPPED`` synchroniser, so that stage's output drives
       the new flop's scan input as well as its own second stage.
     - high
     - None. In release 1.0 every synchroniser flop is in a chain, and each
       first stage already drives the next flop's scan input, which the
       function mode holds unused (``scan_en`` low). No chain ends on a first
       stage, and the new first stage's next flop is its own second stage.
     - ``crossings`` in the whole sign-off of run ``fill_error``; the
       shift simulation of its chains
   * - E2
     - The patched top assigned ``fill_error_accept`` from ``fill_write``
       before declaring ``fill_write``. Icarus stops on it, although Yosys
       and Verilator accept it.
     - medium
     - The assignment follows the miss table's instance. The netlist is
       unchanged but for cell names.
     - four-state reset simulation of the patched RTL (Icarus)
   * - E3
     - A resized existing cell that grows into a locked neighbour cannot be
       legalised.
     - medium
     - Only cells whose master and place are both unchanged are locked, so
       a resized cell is legalised with the new ones. A resized cell that
       moves then counts as a moved start cell.
     - ``frozen`` placement and the ``cells_moved`` goal of run
       ``fill_error``
   * - E4
     - After a core reset, ``FILL_ERROR`` (and ``FILL_DROPPED``) can still
       read 1 in the first APB cycles after the reset ends, because the
       synchroniser still holds the old value; the specification gave no
       bound.
     - low
     - The specification now allows 1 for up to 3 APB cycles after the core
       reset ends.
     - bench reset tests of the patched bench
   * - E5
     - The outcome of a clear against a new error was stated only at an
       internal edge, and "since" in the clear's rule could mean the write or
       the fall of ``CONFIG_BUSY``.
     - low
     - The specification states the window at the ports: a beat sampled
       before the write completes is cleared, one after ``CONFIG_BUSY`` has
       read 0 stays set, and either outcome is allowed between.
     - bench test of a clear meeting a new error
   * - E6
     - No timing stage follows the shift-mode repair and the incremental
       route.
     - low
     - None in the stage. The whole sign-off of the ECO times both modes at
       every corner on extracted parasitics, and a miss there fails the
       ECO.
     - whole sign-off of run ``fill_error``

Release 1.2 change
------------------

The rules and exclusions of release 1.2's threshold-voltage swap were given
to one reviewer with only the specification's timing, clocking and power
sections (*KATHAK-IPF specification*, sections Clocks, resets and modes,
Clock structure, Power grid, and the port, stage, macro-input hold and drop
derivations). The reviewer found the exclusions of clock cells,
synchronisers and the lockup latch complete, hold and idle power able only
to gain, and these faults.

.. list-table:: Review findings, release 1.2
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Every swap changes the implant layers of the GDS, and a swapped cell
       between neighbours of another flavour adds implant edges, but the
       checks after the swap listed no DRC or LVS.
     - medium
     - None in the swap. The whole sign-off runs DRC and LVS on the new
       GDS.
     - ``drc`` and ``lvs`` in the whole sign-off of run ``leakage``
   * - V2
     - The clocks are asynchronous in ``func``, so the cells of the
       configuration and status crossings would have no setup slack to
       guard them, and a 1.56 times slower crossing bus is read nowhere.
     - medium
     - None needed. ``constraints/func.sdc`` bounds both directions of the
       crossing to one core period (``set_max_delay -ignore_clock_latency``
       1176 ps), so every crossing cell has a setup slack at SS that the
       swap reads.
     - the swap's floor, and ``slack`` in the whole sign-off
   * - V3
     - A flop's guard read the slack of its launch paths only. An RVT flop's
       setup time also grows, which takes the endpoint at its own data pin
       below the floor.
     - medium
     - The guard takes the worst slack at every pin of the cell, inputs
       too, and a register's cost is its clock-to-output growth. The undo
       takes every swapped cell on the failing path, the capture register
       included, and stops with an error if it finds none.
     - the swap's floor loop; the ``setup_slack_ns`` goal of run
       ``leakage``
   * - V4
     - The floor of an endpoint that starts under +30 ps is its start slack
       less 1 ps, which is negative for a start under +1 ps.
     - low
     - The floor is now never below 0. No endpoint of release 1.1 starts
       under +30 ps (the worst is +32.8 ps), so the rule is not exercised.
     - the ``setup_slack_ns`` goal of run ``leakage``
   * - V5
     - The 40% target rests on no count of the cells that must stay fast. If
       a quarter of the cells had to stay SLVT, the best fall would be 21%.
     - low
     - Counted on release 1.1's database: 1,341 clock cells, 10
       synchroniser flops and the latch are kept, and 19,876 cells may take
       a slower flavour. Only 5 endpoints were under +50 ps, so nearly all
       of them did.
     - ``flow/leakage_compare.py`` (57.5% at TT) and the
       ``leakage_power_mw`` goal of run ``leakage``
