Bench, coverage and mutants on the RTL
======================================

The first bench run, written from the interface specification, failed six
of its ten runs on two points that the specification left open: whether the
registered core reset holds the outputs low from the first or the second edge
that samples ``rst_n`` low, and whether a fetch return frees room in the
queue at its sampling edge or one edge later. The RTL gave the second answer
in both cases::

    fail run/test=reset_core: ERROR: 553.896 ns edge 471: outputs during core reset:
        enq_ready 0 fetch_rsp_valid 1 l2_req_valid 0
    fail run/test=review_scan: ERROR: 704.424 ns edge 599: enq_ready 0 with 7 entries in the queue

Both follow from registering the reset and the return ID once at the port,
as the plan asks, so the specification was settled on the RTL's behaviour
and states them exactly (Resets, and Enqueue and flush). The bench, the
reference model and the model check were brought to the settled text, and
two runs were added (``crossing`` and ``slots``).

Result
------

``signoff run signoff/kathak_ipf.toml --only design,bench,coverage,mutants -j 6``
at the RTL of this commit:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - bench runs passing
     - 4 of 10
     - 12 of 12
   * - lines, branches covered
     - not run
     - 100%, 100% (553 lines, 184 branches)
   * - mutants caught, all / control
     - not run
     - 28 of 30 / 18 of 20
   * - model check, port transactions
     - 93,232, agreeing with the bench's errors
     - 102,682, no disagreement

The bench figures did not move: probe rate 1.000, fill rate 27.211 GB/s,
request latency 6 cycles, lookup latency 3 cycles. All twelve runs simulate
in 2.7 s.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Number
     - Change
     - Why no test catches it
   * - 22
     - ``compare_hit`` stuck at 1 in the read enable of buffer column 1
     - The extra read's data is never used: the response takes column data
       only when the lookup hit.
   * - 24
     - reset removed from the line-register gate of buffer slot 57
     - The line is compared only once the slot is complete, and a slot
       becomes complete only after an allocation, which loads the line.
   * - 98
     - the request-queue term removed from the miss table's busy flag
     - The request queue holds lines only while miss entries are allocated,
       so the term is redundant in the root-gate enable.
   * - 100
     - the scan pointer's step-over, when fetch returns the entry under it,
       disabled
     - The probe then comes one cycle later. The specification does not fix
       the timing of probes in that case, so no test that it supports can
       tell the difference.

Not checked here: the netlist (gate simulation), scan shift and the power
of the workload, which need the flow's results.
