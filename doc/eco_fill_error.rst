KATHAK-IPF release 1.1 change
=============================

Release 1.1 makes an L2 fill error visible to software. ``STATUS`` bit 2,
``FILL_ERROR``, is set in the core domain by a fill beat that is accepted with
``l2_fill_error`` high, and is read and cleared through the configuration
crossing like ``FILL_DROPPED``. Its behaviour is specified in *KATHAK-IPF
interface*, sections Fills, Registers and Configuration crossing.
``apb_prdata[2]`` stops being a constant output and ``apb_pwdata[2]`` is read.
No port is added or moved.

The change is made as an ECO on the signed-off layout of release 1.0 (run
``base_eco``). Release 1.0's RTL, testbench, reference model and flow are left
as they are, so ``make signoff`` still rebuilds ``base_eco``. The RTL, bench
and model changes are patches in ``eco/fill_error/``, which ``make
eco-fill-error-src`` applies to a copy in ``build/eco/fill_error/src``.

RTL
---

.. list-table:: Registers added
   :header-rows: 1
   :widths: 34 12 54

   * - Register
     - Domain
     - Function
   * - ``u_apb/pwdata_bit2_q``
     - APB
     - port register of ``apb_pwdata[2]``, beside that of bit 0
   * - ``u_apb/u_config_sync/error_clear_pending``
     - APB
     - a write of 1 to ``FILL_ERROR`` waiting for a transfer
   * - ``u_apb/u_config_sync/word_error_clear``
     - APB
     - the clear of ``FILL_ERROR`` in the configuration word, loaded with the
       rest of the word when a transfer starts
   * - ``u_apb/u_config_sync/fill_error_sticky``
     - core
     - the status bit itself
   * - ``u_apb/u_config_sync/u_fill_error_sync``
     - APB
     - two-flop synchroniser of the status bit for the read path

A beat is accepted when the miss table writes it (``fill_write``), so the top
sets the bit from ``fill_write`` and the registered ``l2_fill_error``. The
bit is set whenever such a beat arrives and is cleared when the core captures
a word whose ``word_error_clear`` is 1. A beat at the capture edge wins, as
for ``FILL_DROPPED``. A write to ``STATUS`` starts a transfer when bit 0 or
bit 2 of the written data is 1, and the word carries one clear bit for each.

The new word bit crosses under the same request and acknowledge as the rest
of the word, and is listed with it as a qualified crossing. The status bit
crosses into the APB domain through its own two-flop synchroniser, as the
``FILL_DROPPED`` bit does.

Netlist
-------

The patched RTL is synthesised with the flow's own settings. Yosys numbers its
internal objects with one counter for the whole design, so a change in one
module reorders ABC's input in every other module, and the patched run maps
unchanged logic there to other, equivalent gates. The ECO's netlist therefore
takes the modules whose RTL changed (``ipf_apb_regs``, ``ipf_config_sync``,
the new synchroniser and the top) from the patched run and every other module
from release 1.0's run (``flow/eco_netlist_merge.py``). It is the netlist that
sign-off compares the layout with.

``flow/eco_patch.py`` compares the two netlists endpoint by endpoint (data
and clock pins of registers, macros and clock gates, and output ports). An
endpoint has changed when its fan-in cone differs in structure and, for cones
of at most 22 register and port inputs, also in function over every input
value. Cones with more inputs count as changed when their structure differs.
For each changed endpoint and each new register, the cone is copied from the
ECO's netlist down to registers and ports, and stops at any net whose
structure, or for small cones whose function, already exists in the routed
database. Release 1.0's netlist and the database agree on every register name
and on the drivers of the nets that are reused.

Layout
------

``flow/eco_patch.tcl`` starts from a copy of ``base_eco``'s final database:

#. The new cells are made and connected. Each new flop stands beside, and
   takes the clock leaf and scan enable of, the existing register of its
   clock net whose name is nearest its own (``fill_error_sticky`` beside
   ``fill_dropped_sticky``). Cells of the copied cones go to the middle of
   what they connect. ``apb_pwdata[2]`` gets an input buffer and
   ``apb_prdata[2]`` an output buffer in place of its tie cell.
#. Cells whose outputs no longer reach a pin are removed, until none is left.
   Only a cell whose output had loads in the start qualifies, so the tree's
   dummy loads stay.
#. The APB clock padding loses stages from the port end while that brings
   the APB flops' mean latency at SS nearer the core's.
#. The new flops join the scan chains. APB flops join the APB part of chain 7
   after its nearest APB member, and a core flop joins the shortest chain.
   Core flops of chain 7 then move to the shortest chains until the eight
   chains differ by at most one flop.
#. Slew, setup and hold are repaired in the function mode, and hold again in
   the shift mode in a session that reads only the shift constraints. Every
   existing cell is locked while the new cells are legalised, and fill cells
   come back under their own names wherever no new cell stands.
#. Nets whose connections changed, or that reach a new or resized cell, lose
   their wires and are routed again. Every other wire is kept. A round of the
   detailed route that stops with DRT-1231 names its pin's cell, and the next
   round also removes the wires of every net whose route guides come within
   1 um of that cell. The stage fails after four rounds.

The ECO ends as run ``fill_error``, with the flow's final report, fill, GDS
and SPEF. Its sign-off configuration is ``signoff/kathak_ipf_fill_error.toml``,
with the same limits and a ``[frozen]`` table against ``base_eco``.
