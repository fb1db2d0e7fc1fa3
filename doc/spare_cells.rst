KATHAK-IPF release 1.3 spare cells
==================================

Release 1.3 adds spare gates and flops to the routed database of release 1.2
(run ``leakage``), so that the next functional change can be made in metal
alone. The spares stand in free sites where fill stood before, in clusters
spread over the core. Their inputs are held by tie cells of their own and
their outputs are open. Only the new tie nets were routed, and every other
cell, wire and via is release 1.2's. ``make eco-spare`` builds the release as
run ``spare``, and the metal-only change starts from that run's
``6_final.odb`` with the base layers frozen.

Spares
------

.. table:: Spare types

   ========= ======================== ======= ====== ==========================================
   Type      Master                   Flavour Tied   Use
   ========= ======================== ======= ====== ==========================================
   ``nand2`` ``NAND2x1_ASAP7_75t_L``  LVT     low    NAND2, with ``inv`` or ``nor2`` AND, NAND3
   ``nor2``  ``NOR2x1_ASAP7_75t_L``   LVT     high   NOR2, with ``inv`` or ``nand2`` OR, NOR3
   ``inv``   ``INVx1_ASAP7_75t_L``    LVT     high   inversion, and a buffer as a pair
   ``ao21``  ``AO21x1_ASAP7_75t_L``   LVT     high   AO21, and AOI21 with ``inv``
   ``oa21``  ``OA21x2_ASAP7_75t_L``   LVT     low    OA21, and OAI21 with ``inv`` (the kit's only OA21)
   ``ao22``  ``AO22x1_ASAP7_75t_L``   LVT     high   AO22, and a multiplexer with ``inv``
   ``xor2``  ``XOR2x1_ASAP7_75t_L``   LVT     high   XOR2, and XNOR2 with ``inv``
   ``buf``   ``BUFx4f_ASAP7_75t_L``   LVT     low    a buffer that drives across the 25 um reach
   ``dff``   ``SDFHx1_ASAP7_75t_R``   RVT     high   a new register
   ========= ======================== ======= ====== ==========================================

The gates and the buffer are LVT. Release 1.2 moved every cell that could
afford it to a slower flavour and left setup near its floor of +30 ps, so a
function rebuilt from spares has little slack to spend and needs the faster
flavour. The flop is RVT like nearly all of the design's registers after
release 1.2, so a new register matches its neighbours in clock-to-output and
hold. The tie cells are ``TIELOx1_ASAP7_75t_L`` and ``TIEHIx1_ASAP7_75t_L``,
the design's own ties.

Each input is tied to the level at which its master leaks least at TT, with a
flop's state taken at either value. ``flow/spare_plan.py`` finds the levels
from the kit's Liberty and ties a whole group to one level where that leaks at
most 2% more than each cell at its own best levels, so every group has a
single tie cell. The plan's log lists the levels. They are not the neutral
values of the functions (see `Connecting a spare`_).

A cluster is made of the groups below. Each group fills one free span of one
row, with its tie cell at the west end of a group tied low and at the east end
of a group tied high, and at least two free sites between it and any cell of
release 1.2. A cluster lies within 6 um of its centre. It takes one more flop
group for every further 100 registers nearest it beyond 200, rounded.

.. table:: Groups of a cluster

   ============ =========================================== ========
   Group        Spares                                      Tie cell
   ============ =========================================== ========
   1            four ``nand2``, one ``buf``                 low
   2            two ``oa21``, one ``buf``                   low
   3            three ``nor2``, two ``inv``                 high
   4            two ``inv``, ``ao21``, ``ao22``, ``xor2``   high
   5, 6, more   one ``dff`` each                            high
   ============ =========================================== ========

.. table:: Names

   ======== ================================================ ============================================
   Object   Name                                             Numbering
   ======== ================================================ ============================================
   cluster  ``cNN``                                          north to south, west to east at one height
   spare    ``spare_cNN_<type>_<n>``                         each type from 1 within its cluster
   tie cell ``spare_cNN_tielo_<n>``, ``spare_cNN_tiehi_<n>`` each level from 1 within its cluster
   tie net  ``spare_cNN_lo_<n>``, ``spare_cNN_hi_<n>``       the number of the tie cell that drives it
   fill     ``spare_fill_<n>``                               the fill put back beside the new cells
   ======== ================================================ ============================================

Every logic cell (any core cell but fill, decap, tap and tie cells) lies
within 25 um Manhattan, centre to centre, of a spare of each type, and every
register within 25 um of a spare flop. ``scripts/spare_report.tcl`` checks
both and lists the spares by type, flavour and cluster, the worst distance of
each type and the spares' leakage at TT and SS. The counts of spares and tie
cells are those of its report::

    scripts/spare_report.tcl build/flow/results/asap7/kathak_ipf/spare/6_final.odb \
        spare_report.rpt -tsv spares.tsv

``make spare-report`` runs it on release 1.3 into ``build/checks/spare``.

Finding a spare
---------------

The needed cells are written as a tab-separated list with the header
``name master x_um y_um``. The master is the kit cell that an ordinary ECO
would have placed and the location is where it would stand, for example the
middle of what it connects::

    fix_valid_and   AND2x2_ASAP7_75t_R   142.30   88.61

``scripts/spare_pick`` serves each need from the spare list::

    scripts/spare_pick --spares spares.tsv --needs needs.tsv --limit 25 --out pick.rpt

A need's function is its master's name without size and flavour, and is built
by the first recipe whose spares all lie within the limit. Registers are
served first, then the needs with the fewest spares in reach. Each step of a
recipe takes the nearest free spare of its type, so the parts of one recipe
can come from different clusters. The pick fails unless every need is within
the limit, and a function without a recipe (a full adder, say) fails at once.

.. table:: Recipes

   ========================================== ==============================================
   Function                                   Spares
   ========================================== ==============================================
   INV, NAND2, NOR2, AO21, OA21, AO22, XOR2   the spare of that type
   BUF, HB                                    ``buf``, or two ``inv``
   AND2, OR2                                  ``nand2`` and ``inv``, ``nor2`` and ``inv``
   AND3                                       ``nand2``, ``nor2`` and ``inv``
   OR3                                        ``nor2``, ``nand2`` and ``inv``
   NAND3                                      ``nand2``, ``inv`` and ``nand2``
   NOR3                                       ``nor2``, ``inv`` and ``nor2``
   AND4                                       two ``nand2`` and ``nor2``
   OR4                                        two ``nor2`` and ``nand2``
   AOI21, OAI21, AOI22, XNOR2                 the non-inverting spare and ``inv``
   SDFH, DFFHQN, DFFHQ                        ``dff``
   ========================================== ==============================================

A DFFHQ need gets a ``dff`` alone although ``SDFHx1`` has only ``QN``, so its
loads need a spare ``inv`` or the inverse of its ``D``.

The spare list holds every spare of the database, used or not, and
``spare_pick`` takes every row as free. A spare is used once its inputs leave
their tie net. The report then counts its output among the spare outputs with
a net and lists each moved input as a floating input on a net that no tie
cell of its cluster drives. Before a later change picks, the rows of those
spares are deleted from ``spares.tsv``. The report's distance check still
counts used spares, so its reach figures overstate what is left.

Connecting a spare
------------------

Each input that the function uses leaves its tie net and joins the function
net, and the spare's output takes the loads that the change gives it::

    set iterm [[$block findInst spare_c12_nand2_3] findITerm A]
    $iterm disconnect
    $iterm connect [$block findNet fix_valid]

Every recipe uses every input of its spares. An input that a hand-made change
leaves unused stays on its tie net only if the group's level is the neutral
value there. Otherwise it moves to a tie net of the other level in the same
cluster, since groups 1 and 2 tie low and the others high.

A tie cell whose loads have all gone stays where it is, because the base
layers are frozen. Its net stays too, with the tie output alone and no wire,
since the spare report fails on a spare tie cell that does not drive its
``spare_cNN_lo_<n>`` or ``spare_cNN_hi_<n>`` net. The wires of a tie net that
lost a load must be removed in any case, because they still reach the pin
that now belongs to another net.

Spare flops
-----------

``CLK`` leaves its tie net and joins the leaf of the clock tree that should
clock the new register. That is the nearest clock net of its domain whose
enable covers every cycle in which the register loads, driven by a leaf clock
gate (``ICGx4_ASAP7_75t_SL``) or by a tree or delay buffer. The ``CLK`` nets
of the registers whose logic the change extends, found in ``6_final.v``, are
the usual candidates. A leaf gate drives up to 20 flops without buffers, so a
sink far from its gate raises the slew of the whole leaf. Skew and insertion
delay at SS and FF are checked again with ``scripts/clock_report.tcl`` (``make
check-clock RUN=<run>``), whose gating branches table gives each leaf's
clock-pin slew.

``D`` takes the function. ``SE`` joins the scan-enable net of the flop's scan
neighbour, since ``scan_en`` reaches the flops through a buffer tree. ``SE``
is tied high in release 1.3 and must never stay tied in a used flop, which
would then load ``SI`` in every mode.

A used flop normally joins a scan chain between two neighbouring flops of its
own clock domain, traced as ``trace_chains`` in ``flow/eco_patch_procs.tcl``
does. The next flop's ``SI`` leaves its net, that net joins the spare's
``SI``, and the spare's ``QN`` net joins the next flop's ``SI``. Cutting at
the next flop's ``SI`` keeps any hold buffers of the link in front of the
spare. A flop never joins after a chain's last flop, which stays on a reset
flop so that ``scan_out`` is known after reset. In chain 7 a core flop joins
before the lockup latch and an APB flop after it.

Each inserted flop lengthens its chain by one, and because ``SDFHx1`` passes
the chain on from ``QN``, it also inverts that chain at ``scan_out``. The
chains must stay within one flop of each other, so spare flops are spread one
to a chain. The scan shift check finds each chain's new length and polarity,
and both are entered in the run record *Scan chains* and in the test
patterns. The new link from the spare's ``QN`` has no hold buffer, and if
shift hold at FF fails on it, a spare ``buf`` goes into the link.

A used flop can instead stay out of the chains with ``SI`` on its tie net and
``SE`` on the scan-enable net. It is then untested by scan and is listed as
such in the change's run record. Note that the scan shift check counts every
``SDFHx1`` of the netlist as a chain member, the unused spare flops too, so it
fails while any of them is outside the chains.

Layers and routing
------------------

Signal wires of the change use the flow's routing layers, M2 to M7 with vias
V1 to V6 (the router reaches the M1 pins through V1). M1 keeps its pins and
rails. V7, M8, V8 and M9 carry only the power grid (see *KATHAK-IPF
specification*, section Power grid) and stay untouched. No cell is added,
moved, resized or removed, fill, decap and tap cells included.

The change is made by a scripted stage, built like ``flow/eco_spare.tcl``, on a
copy of release 1.3's ``6_final.odb`` and ``6_final.sdc``:

#. ``cell_record`` and ``net_snapshot`` (``flow/eco_patch_procs.tcl``)
   record the start, and ``global_route -start_incremental`` opens the route
   before the connection edits.
#. ``clear_changed_nets`` removes with ``odb::dbWire_destroy`` the wires of
   every net whose connections changed, the tie nets and clock leaves
   included.
#. ``global_route -end_incremental`` and then ``detailed_route
   -bottom_routing_layer M2 -top_routing_layer M7`` route those nets. A round
   that stops with DRT-1231 is followed by one that also clears the wires
   around the named cell, as ``eco/spare.mk`` does.
#. The stage stops on any marker, any unrouted net, or any cell whose master
   or place differs from the record, and writes ``6_1_fill.odb``. The flow's
   final report and GDS follow (``do-6_report do-gds``).

The stage runs no detailed placement, no filler or fill-gap step and no
repair, since each of these adds, moves or resizes cells. The layer range is
never narrowed below M2 to M7, because global routing then stops at the macro
pins on M4 (GRT-0029) and detailed routing at any net with wires above the
range (DRT-0415).

Sign-off
--------

The change has its own configuration in ``signoff/``, with the changed
design's ``design.json``, the resynthesised RTL as ``files.synth`` for
``equiv``, the ``[[inserted]]`` scan entry of release 1.3, and this table::

    [frozen]
    start = "build/flow/results/asap7/kathak_ipf/spare/6_final.odb"
    keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
    layers = ["V7", "M8", "V8", "M9"]
    reason = "metal-only change on the spares of release 1.3"

``logic`` cannot be kept in a functional change. ``clock_tree`` can be kept
only if no spare flop joins the tree, because a new sink changes the tree's
sinks. The goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` each have a maximum of 0.

The project's own checks then run on the change's database, netlist and SPEF.

.. table:: Own checks

   ============= ================================================ ==========================================
   Check         Command                                          Expected
   ============= ================================================ ==========================================
   clock report  ``make check-clock RUN=<run>``                   skew and insertion delay within the
                                                                  specification's limits at SS and FF
   scan shift    ``scripts/scan_shift_sim`` on ``6_final.v``      every chain carries the pattern, lengths
                                                                  within one flop
   crossing hold ``scripts/crossing_hold.tcl`` at slow, typical   every crossing meets hold
                 and fast
   spare report  ``scripts/spare_report.tcl`` with ``-tsv``       every check passes but floating inputs,
                                                                  which names exactly the used inputs
   ============= ================================================ ==========================================

The spare report's floating-input check fails on every used spare input, so
it stays unmet after any change that uses a spare. The run record lists the
pins that it names and shows that they are the change's, and the spare list
with the used spares removed goes with the release for the change after it.
