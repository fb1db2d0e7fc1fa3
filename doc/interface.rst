KATHAK-IPF interface
====================

KATHAK-IPF is seen from outside through five interfaces on the core clock
``clk`` (branch-predictor enqueue, fetch ID return, L1 tag write, fetch lookup
and the L2 request and fill ports), one APB slave on ``apb_pclk``, and the scan
ports. This document gives every port, every register, the timing of each
transfer and the outcome wherever two requests meet on one address or
resource. It is the reference from which the testbench and the reference model
are written.

Conventions
-----------

An edge is a rising edge of the port's clock. A signal is *sampled* at an edge
when the block captures it there. A transfer on a valid/ready pair takes place
at an edge that samples both high. Ports without a ready (``tagw_*``,
``fetch_req_*``, ``l2_fill_*``, ``ret_*``, ``enq_flush``) transfer at every edge
that samples their valid high, outside reset.

A line address is a 40-bit physical address of a 64-byte line (byte address
bits 45 to 6). The L1 instruction cache is 128 KB, 8-way, with 256 sets, so
the set index of line ``L`` is ``L[7:0]`` and its tag is ``L[39:8]``.

Every core-domain output is driven from a register. The L2 request
registers load their next request at the edge of a transfer, which needs
``l2_req_ready`` at that edge. ``apb_prdata`` and ``apb_pslverr`` are decoded
in the access phase from the address registered at the end of the setup
phase, so that no transfer needs a wait state; the APB budget of half a
10 ns period leaves ample time for that decode. Every input is captured
in a register at its edge of the die before any logic uses it.

Ports
-----

.. list-table:: Core-domain ports
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``.
   * - ``enq_valid``
     - in
     - 1
     - Enqueue request from the branch predictor.
   * - ``enq_ready``
     - out
     - 1
     - The queue takes an entry at the next edge if ``enq_valid`` is high.
   * - ``enq_line``
     - in
     - 40
     - Line address of the fetch block.
   * - ``enq_id``
     - in
     - 6
     - Fetch-block ID, returned later on ``ret_id``.
   * - ``enq_flush``
     - in
     - 1
     - Removes every entry accepted at an earlier edge.
   * - ``ret_valid``
     - in
     - 1
     - Fetch has consumed the entry with ID ``ret_id``.
   * - ``ret_id``
     - in
     - 6
     - ID of the consumed entry.
   * - ``tagw_valid``
     - in
     - 1
     - L1 tag write.
   * - ``tagw_set``
     - in
     - 8
     - Set index of the write.
   * - ``tagw_way``
     - in
     - 3
     - Way of the write.
   * - ``tagw_tag``
     - in
     - 32
     - Tag written; the way becomes valid.
   * - ``fetch_req_valid``
     - in
     - 1
     - Lookup request from fetch.
   * - ``fetch_req_line``
     - in
     - 40
     - Line address looked up.
   * - ``fetch_req_half``
     - in
     - 1
     - Half of the line returned: 0 for bytes 0 to 31, 1 for bytes 32 to 63.
   * - ``fetch_rsp_valid``
     - out
     - 1
     - Lookup response, exactly 3 cycles after the request.
   * - ``fetch_rsp_hit``
     - out
     - 1
     - The line was found complete in the prefetch buffer.
   * - ``fetch_rsp_error``
     - out
     - 1
     - The line was filled with an error flag on either beat. 0 on a miss.
   * - ``fetch_rsp_data``
     - out
     - 256
     - The requested half, byte 0 in bits 7 to 0. All zero on a miss.
   * - ``l2_req_valid``
     - out
     - 1
     - Line request to L2.
   * - ``l2_req_ready``
     - in
     - 1
     - L2 takes the request at this edge.
   * - ``l2_req_line``
     - out
     - 40
     - Line requested.
   * - ``l2_req_id``
     - out
     - 4
     - Request ID, the index of the miss entry.
   * - ``l2_fill_valid``
     - in
     - 1
     - Fill beat from L2.
   * - ``l2_fill_id``
     - in
     - 4
     - Request ID of the beat.
   * - ``l2_fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63.
   * - ``l2_fill_error``
     - in
     - 1
     - The beat carries an uncorrectable error.
   * - ``l2_fill_data``
     - in
     - 256
     - Beat data, byte 0 of the half in bits 7 to 0.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Low in the RTL; the chains are stitched after
       placement.

.. list-table:: APB ports (``apb_pclk`` domain)
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, synchronous to ``apb_pclk``.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control, AMBA APB protocol.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - High in every access phase outside reset, so no transfer has a wait
       state.
   * - ``apb_pslverr``
     - out
     - 1
     - High in the access phase of a transfer to an unmapped address.

Resets
------

Both resets are active low and synchronous. Each is registered once at its
port, and every register of its domain is reset from that register. The reset
of a domain ends at the first edge that samples its reset port high. A transfer
presented in the next cycle, sampled at the following edge, is taken on every
port of that domain, with the outcome stated for the normal case. Transfers
sampled at the edge that ends the reset, or at any earlier edge while the reset
port is low, are ignored.

The core domain is in reset from the first edge that samples ``rst_n`` low
until the reset ends. Its reset register takes effect one edge later, so the
outputs are judged from the second edge that samples ``rst_n`` low:

* From that edge until the reset ends, ``enq_ready``, ``fetch_rsp_valid`` and
  ``l2_req_valid`` are low. In the cycle after the first edge that samples
  ``rst_n`` low they may still show a response or request, which the
  neighbours, reset by the same signal, ignore. ``enq_ready`` may fall one
  edge earlier.
* The queue, the request filter, the miss table and the request queue are
  emptied. Every prefetch-buffer slot becomes free and holds no line.
* Every set of the tag copy becomes uninitialized (see `Tag copy`_). The tag
  macros are not written.
* Status bits held in the core domain are cleared.
* The engine is disabled until the configuration word has crossed from the APB
  domain again (see `Configuration crossing`_). Enqueues, returns, tag writes,
  lookups and fills are served while it is disabled.

``enq_ready`` is high in the first cycle after the core reset ends.

The core reset is shared with the branch predictor, fetch, L1 and the L2
interface, so no L2 request or fill is in flight across it. A fill beat
sampled after the core reset ends belongs to no request and is dropped (see
`Fills`_).

From the first edge that samples ``apb_presetn`` low up to the edge that ends
the reset, ``apb_pready`` is low, no transfer is taken and the APB registers
take their reset values. A transfer that completes at the first of these edges
leaves nothing behind, because the registers are reset at the next one. An APB
reset alone leaves the core running. Once it ends, the APB side sends its
reset values to the core once, so the core runs with the values that the
registers read back, whatever was written before the reset.

Enqueue and flush
-----------------

The shadow queue holds up to 32 entries of a line address and an ID, in the
order they were accepted. An entry is accepted at an edge that samples
``enq_valid`` and ``enq_ready`` high. ``enq_ready`` is high at an edge
whenever the queue holds fewer than 32 entries counting every entry accepted
at earlier edges and not yet removed, so that exactly 32 entries are taken
from an empty queue with no returns before ``enq_ready`` falls. Entries
removed by a flush are counted as free from the edge that samples the flush,
so ``enq_ready`` is high in the next cycle. A return is matched against the
ID registers in the cycle after it is sampled, so the entries it removes are
counted as free one edge later, and ``enq_ready`` is high from the second
edge after the one that sampled the return.

An edge that samples ``enq_flush`` high removes every entry accepted at an
earlier edge. An entry accepted at the same edge is kept and becomes the only
entry of the queue. Probes already issued for removed entries complete, and
may still request their lines. ``enq_flush`` needs no ``enq_ready``.

Fetch ID return
---------------

An edge that samples ``ret_valid`` high removes the oldest entry whose ID
equals ``ret_id``, together with every entry older than it. If no entry holds
that ID, the return is ignored. At one edge a return is applied before a flush
and before the enqueue of the same edge, so a return sampled with a flush has
no effect that the flush does not also have.

Scan pointer and probes
-----------------------

The scan pointer walks the queue from the oldest entry towards the newest and
probes each entry's line in the tag copy, at most one entry a cycle. It stays
less than the prefetch distance ``D`` (1 to 32, register ``CONTROL``) entries
ahead of the oldest entry and never passes the newest: the entries at offsets
0 to ``D`` - 1 from the oldest can be scanned, so with ``D`` = 1 only the
oldest entry is. A return that removes
the entry under the scan pointer, or entries beyond it, moves the scan pointer
to the new oldest entry in the same cycle. A probe is issued at the edge that
reads its entry from the queue, at the earliest two edges after the entry is
accepted. An entry removed by a return or a flush sampled at edge ``f`` is
probed only if its probe was issued at edge ``f`` or earlier.

An entry whose line equals that of the entry scanned just before it is scanned
without a probe, because the probe could only repeat the previous one. A flush
or a core reset clears the remembered line, so the first entry after either
is always probed.

While the engine is disabled (``CONTROL.ENABLE`` is 0, or the core has not
received the configuration word since its reset) no probe is issued and the
scan pointer does not advance, apart from being moved by returns. Probes
issued before the engine was disabled complete.

A probe is issued only while the free miss entries and the free request-queue
slots outnumber the probes in flight, so every probe that misses finds room
and no probe is lost.

Tag copy
--------

The tag copy mirrors the L1 tags: 256 sets of 8 ways, each way holding a
32-bit tag, a valid bit and a parity bit (even parity over tag and valid). A
tag write sampled at an edge writes ``tagw_tag`` into way ``tagw_way`` of set
``tagw_set`` and marks it valid. A tag write always takes the tag macros in
the cycle it reaches them, and a probe due in that cycle waits one cycle.

Every set starts uninitialized after a core reset. A probe of an
uninitialized set misses. The first tag write to an uninitialized set writes
all eight ways, the addressed one valid and the other seven invalid, and makes
the set initialized. A later write changes only its own way.

A probe of line ``L`` hits when some way of set ``L[7:0]`` is valid, has
correct parity and holds tag ``L[39:8]``. A way with wrong parity is taken as
invalid, so a corrupted tag can only cause an extra prefetch.

A tag write sampled at least 3 edges before an entry is accepted is seen by
that entry's probe. For a tag write sampled later the outcome is free: the
probe may hit, or miss and request the line.

Request filter and request queue
--------------------------------

A probe that misses in the tag copy is checked against the request filter,
which holds the last ``FILTER_DEPTH`` lines that it let through.
``FILTER_DEPTH`` is 96. A line found
in the filter is dropped. A line not found is written into the filter at its
round-robin pointer in the same cycle, replacing the oldest line, and passed
to a 4-entry request queue. Two probes of one line in consecutive cycles
therefore give one request. The filter is emptied only by a core reset.

Miss entries and L2 requests
----------------------------

The miss table has 16 entries. A line that the filter lets through takes the
lowest-numbered free entry and a prefetch-buffer slot at the next edge, or
waits in the request queue until an entry is free, whether or not
``l2_req_ready`` is high. Lines are presented on ``l2_req_line`` in the order
the filter let them through, each with ``l2_req_id`` equal to the index of the
entry it took, so a line can hold its entry and slot for many cycles before it
is presented. ``l2_req_valid`` stays high, with line and ID unchanged, until an
edge samples ``l2_req_ready`` high. While ``l2_req_valid`` is low,
``l2_req_line`` and ``l2_req_id`` hold the values of the last request. After a
core reset ``l2_req_id`` is 0, and ``l2_req_line`` is undefined until the first
request is presented.

The uncontended request latency is 6 cycles: an entry accepted at edge 0 into
an empty queue, with the engine enabled, no tag write and a miss everywhere,
is presented with ``l2_req_valid`` high after edge 6. The specification's
limit is 9.

Fills
-----

A fill beat is sampled at an edge that samples ``l2_fill_valid`` high. It is
*accepted* when its ID names an entry whose request transfer took place at an
earlier edge and whose beat of that index has not yet been accepted. Beats of
different IDs may interleave in any order, and the two beats of one ID may
come in either order. L2 returns no fill at or before the edge of its request
transfer.

An accepted beat is written into its half of the entry's buffer slot. When
both beats have been accepted, the slot becomes complete with an error flag
equal to the OR of the two beats' ``l2_fill_error``, and the miss entry is
freed. A freed ID can be requested again, and later beats with that ID belong
to the new request.

An accepted beat with ``l2_fill_error`` high also sets ``STATUS.FILL_ERROR``
(from release 1.1).

Any other beat is dropped, and sets ``STATUS.FILL_DROPPED``. A dropped beat
never changes a slot's data or state, never frees an entry and never sets
``STATUS.FILL_ERROR``.

At the sustained rate the block takes one fill beat a cycle (27.2 GB/s at
850 MHz) with an L2 latency of up to 24 cycles from the request transfer to
the first beat, and with each line's two beats in consecutive cycles.

Prefetch buffer and lookup
--------------------------

The prefetch buffer has 64 slots. A slot is allocated when its miss entry is
allocated. Each allocation takes the first slot that is not pending
(allocated and not yet complete), searching in index order from the slot
after the last one allocated and wrapping at 63; the first allocation after a
core reset takes slot 0. A slot that completes at the edge of an allocation
counts as not pending for the next one. Allocation removes
the line the slot held before. A lookup sampled at an edge before the new
request is presented on ``l2_req_*`` may still find the old line; a lookup
sampled at or after that edge does not.

A lookup sampled at edge ``e`` is answered after edge ``e + 3`` with
``fetch_rsp_valid`` high for one cycle. It compares ``fetch_req_line`` with
the line of every complete slot. On a match, the lowest-numbered matching
slot gives ``fetch_rsp_hit`` = 1, its error flag and the half that
``fetch_req_half`` selects. Otherwise ``fetch_rsp_hit``, ``fetch_rsp_error``
and ``fetch_rsp_data`` are 0. While ``fetch_rsp_valid`` is low,
``fetch_rsp_hit`` and ``fetch_rsp_error`` are 0 and ``fetch_rsp_data`` holds
the data of the last response, which is 0 after a core reset and after a
miss. A lookup does not change the buffer. The specification's limit on
lookup latency is 5 cycles.

A line becomes visible to lookups sampled 2 or more edges after the edge that
accepted its last beat. A lookup sampled at that edge or the next one may hit
or miss it. A lookup never returns data of a slot that is not complete.

Because the filter is finite, a line can be requested again after it has left
the filter and then stand in two slots. The lowest-numbered complete one
answers, and both hold the line's data.

Registers
---------

The registers are 32 bits wide at word addresses. Reserved bits read as 0 and
ignore writes. An access to an address not listed completes with
``apb_pslverr`` high, reads 0 and changes nothing.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 72

   * - Address
     - Name
     - Contents
   * - ``0x000``
     - ``CONTROL``
     - Read and write. Bit 0 ``ENABLE`` (reset 1). Bits 13 to 8
       ``DISTANCE`` (reset 32).
   * - ``0x004``
     - ``STATUS``
     - Bit 0 ``FILL_DROPPED``, read, write 1 to clear. Bit 1
       ``CONFIG_BUSY``, read only. Bit 2 ``FILL_ERROR``, read, write 1 to
       clear (from release 1.1; reserved in release 1.0).

``DISTANCE`` stores the value written, limited to the range 1 to 32: a write
of 0 stores 1, and a write above 32 stores 32. The stored value is what reads
back and what the core uses.

``FILL_DROPPED`` is held in the core domain, cleared by the core reset only
or by a write of 1, and read through a synchroniser, so it survives an APB
reset and reads 1 within 6 APB cycles after the first dropped beat. A write of 1
is carried to the core with the configuration word; the bit reads 0 once
``CONFIG_BUSY`` has fallen, unless another beat was dropped since.

``FILL_ERROR`` (from release 1.1) is set by a fill beat that is accepted
with ``l2_fill_error`` high. A dropped beat never sets it, whatever its
``l2_fill_error``. In every other respect it behaves as ``FILL_DROPPED``: it
is held in the core domain, cleared by the core reset only or by a write of 1
carried to the core with the configuration word, and read through a
synchroniser, so it survives an APB reset and reads 1 within 6 APB cycles
after the first errored beat is accepted. Once ``CONFIG_BUSY`` has fallen
after a write of 1, the bit reads 0 unless another errored beat was accepted
after that write completed. A write of 1 to both bits clears both in one
transfer, and a write of 1 to one of them leaves the other as it was. The
synchronisers that carry both bits to the APB domain are not reset, so from
the first cycle after an APB reset both bits read as the core holds them.

``CONFIG_BUSY`` is 1 while a configuration transfer to the core is waiting or
in progress. It need not read 1 on the first read after a write, because the
transfer may already have ended.

Configuration crossing
----------------------

``ENABLE``, ``DISTANCE`` and the clears of ``FILL_DROPPED`` and
``FILL_ERROR`` cross to the core as one word by a request and acknowledge handshake, with the word held stable in
the APB domain while the request is high. A transfer starts after every
write to ``CONTROL``, after a write to ``STATUS`` with a 1 in
``FILL_DROPPED`` or (from release 1.1) ``FILL_ERROR``, once after
the APB reset ends, and whenever the core asks for the word, which it does
from the second edge of its own reset (for a reset of one edge, the edge that
ends it). A write during a transfer updates the
register at once, and its value crosses in a second transfer after the first
one ends, so the core always ends with the last value written. A clear is
applied once.

The core holds the engine disabled from its reset until the first word
arrives, and then uses ``ENABLE`` and ``DISTANCE`` from the word. The word
reaches the core 13 to 15 ns after the write, and ``CONFIG_BUSY`` falls
within 9 APB cycles of the write when no other transfer is waiting. At the
rated clocks, a probe that only the new word allows is issued at edge 11 or
12, and an uncontended miss is presented on ``l2_req_*`` after edge 15 or 16,
counting as edge 0 the first ``clk`` edge at or after the APB edge that
completes the write.

In a core reset longer than about three APB cycles, the transfer that the core
asks for starts during the reset. It waits, with ``CONFIG_BUSY`` at 1, because
the core takes no word while it is in reset, and the core takes the word at
the edge after the one that ends the reset, so the engine can run from the
next cycle. It runs with the register values from the start of that transfer
until a write made later in the reset has crossed. ``CONFIG_BUSY`` falls within
14 APB cycles of the end of the core reset unless such a write is still to
cross. After an APB reset, ``CONFIG_BUSY`` reads 1 while the reset values
cross and falls within 12 APB cycles of the end of the reset, or 22 if it was 1
when the reset began.

Three cases follow from the handshake. A clear written just before an APB
reset, whose transfer has not started, is lost, and ``FILL_DROPPED`` stays
set, as does ``FILL_ERROR``. A beat dropped while a clear is crossing may or
may not be cleared by it, and so may an errored beat accepted while a clear of
``FILL_ERROR`` is crossing. Seen from the ports, a dropped or errored beat
sampled before the edge that completes the write of 1 is cleared by it, and
one sampled after a read has returned ``CONFIG_BUSY`` = 0 leaves its bit set.
Between the two either outcome is allowed. Inside the core, a beat taken at
the same edge as the clear always leaves its bit set. After a core reset, ``CONFIG_BUSY`` can read 0 for up to 3 APB cycles
before the core's request for the word is seen, and ``FILL_DROPPED`` and
``FILL_ERROR`` can still read 1 for up to 3 APB cycles after the reset ends,
until the synchronisers carry the cleared bits.

Sustained operation and latencies
---------------------------------

The block sustains one scanned queue entry and one fill beat a cycle when the
branch predictor enqueues one entry a cycle with each line in two
consecutive entries, every line misses, L1 sends one tag write for each line
that fetch takes from the buffer, and L2 accepts every request and answers
within the latency above. The specification's goals are a probe rate of at
least 0.995 scanned entries a cycle, measured as twice the L2 requests per
cycle in that workload, and a fill rate of at least 27.0 GB/s.

Idle
----

The block is idle when it is out of reset, the queue is empty, no miss entry
is allocated, and no lookup, tag write, fill or APB access is presented. Every
root clock gate is then closed, and the standard cells draw at most 15% of
their power in the sustained workload at the typical corner.
