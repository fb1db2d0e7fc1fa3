Hand-off views and timing model
===============================

The hand-off views are built by ``make views`` from the signed-off run,
``base_eco``, which ``make signoff`` built in a clean clone at commit 586da4b
(*Whole sign-off runs*, section Rebuild from a clean clone). The views passed
the model check at every corner::

    abstract_lef: build/views/kathak_ipf.lef with 814 pins, obstructions on M1 to M7 and 22 M8 straps
    timing_model_check: SS: 50 figures, worst difference -2.9 ps at fetch_rsp_valid clk to rise (tolerance 5.0), 52 ports without arc: PASS
    timing_model_check: TT: 50 figures, worst difference -3.2 ps at fetch_rsp_valid clk to fall (tolerance 5.0), 52 ports without arc: PASS
    timing_model_check: FF: 50 figures, worst difference -3.6 ps at fetch_rsp_valid clk to fall (tolerance 5.0), 52 ports without arc: PASS

The tables below are those of run ``base_eco``. The views of the earlier
routed runs ``r3`` and ``r4`` passed the same check.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Built as
   * - GDS, netlist
     - copies of ``6_final.gds`` and ``6_final.v``
   * - LEF abstract
     - ``write_abstract_lef -bloat_occupied_layers``, kept for M1 to M7, with
       the 22 M8 supply straps as drawn. The M9 straps are the supply pins
       (16 for each rail) and carry no obstruction. 812 signal pins on the
       edges, M4 on the west and east, M5 on the north and south.
   * - Liberty timing model
     - ``write_timing_model`` at SS, TT and FF, one session a corner
   * - SPEF
     - copy of ``6_final.spef``, for every corner
   * - SDC
     - copies of ``func.sdc`` and ``shift.sdc``

The kit's extraction rules hold one density model (model 0), so
``extract_parasitics`` has no second RC corner to extract with
``define_process_corner``. The one SPEF therefore serves SS, TT and FF, and
``make views`` fails if the rules ever hold more than one model.

Timing model
------------

Each corner has its own OpenROAD session with only that corner's ASAP7
libraries (LVT, RVT and SLVT) and the typical-only SRAM views. The session
reads the SPEF and then a copy of ``func.sdc`` without ``set_driving_cell``,
because the top times its own drivers into the block's pins and a driving
cell on ``clk`` would count into every arc. Derates are unset, as
``write_timing_model`` sets them aside and the top applies its own to the
model's arcs.

The outputs carry no load when the model is written. The model adds the
top's load to each output pin's own capacitance, so a load left in the
session counts twice. With the SDC's 4 fF read before the SPEF, ``enq_ready``
came out about 7 ps late at TT. A load set after the SPEF is not seen until
the SPEF is read again, so the session sets every load and reads the SPEF
once more before each step.

The model carries the block's clock latency on its clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` latency, rising edge (ps)
     - SS
     - TT
     - FF
   * - early
     - 255.9
     - 205.7
     - 174.9
   * - late
     - 311.6
     - 242.5
     - 207.6

Check against the block
-----------------------

Before the model is written, each session times 16 ports from their pins
with ``report_checks`` (four on each edge: ``enq_valid``, ``enq_line[0]``,
``ret_valid``, ``enq_ready``, ``tagw_valid``, ``fetch_req_valid``,
``fetch_rsp_valid``, ``fetch_rsp_data[0]``, ``l2_req_ready``,
``l2_fill_valid``, ``l2_req_valid``, ``l2_req_line[0]``, ``apb_psel``,
``apb_pwdata[0]``, ``apb_pready`` and ``apb_prdata[0]``). For an input the
figure is the data delay from the pin, less the capture clock's latency, plus
the check's own setup or hold time. For an output it is the late clock to
output at the specification's load of 4 fF, read from the model at 4 fF plus
the pin's own capacitance. ``scripts/timing_model_check.py`` writes the table
(``model_check_SS.txt`` and so on, in the views folder) and fails on a
difference over 5 ps, on a compared port without its arc, and on any other
port without an arc unless it is held by case analysis or listed as unread or
constant in ``signoff/kathak_ipf.toml``.

.. list-table:: Run ``base_eco``, every corner
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - setup and hold, worst difference (36 figures)
     - clock to output, worst difference (14 figures)
     - ports without an arc
   * - SS
     - 0.0 ps
     - -2.9 ps (``fetch_rsp_valid``)
     - 52, all listed
   * - TT
     - 0.0 ps
     - -3.2 ps (``fetch_rsp_valid``)
     - 52, all listed
   * - FF
     - 0.0 ps
     - -3.6 ps (``fetch_rsp_valid``)
     - 52, all listed

The 52 ports without an arc are ``scan_en``, held at 0 in ``func``, and the
27 unread inputs and 24 constant outputs of the APB. Some figures:

.. list-table:: Run ``base_eco``, block and model (ps)
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Port
     - Figure
     - SS block
     - SS model
     - FF block
     - FF model
   * - ``enq_valid``
     - setup, rise
     - 24.3
     - 24.3
     - -27.0
     - -27.0
   * - ``enq_valid``
     - hold, rise
     - 135.9
     - 135.9
     - 119.9
     - 119.9
   * - ``l2_req_ready``
     - setup, rise
     - -22.0
     - -22.0
     - -58.9
     - -58.9
   * - ``apb_psel``
     - setup, rise
     - -168.7
     - -168.7
     - -130.4
     - -130.4
   * - ``enq_ready``
     - ``clk`` to rise
     - 434.6
     - 433.5
     - 269.1
     - 268.0
   * - ``fetch_rsp_valid``
     - ``clk`` to rise
     - 434.3
     - 431.5
     - 268.2
     - 264.8
   * - ``l2_req_valid``
     - ``clk`` to rise
     - 444.3
     - 442.4
     - 279.2
     - 277.7
   * - ``apb_prdata[0]``
     - ``apb_pclk`` to rise
     - 606.0
     - 605.6
     - 362.0
     - 361.6

The inputs agree exactly, since the model is made by the same search. The
outputs differ by up to 1.9 ps, which is the wire from the output buffer to
the pin, whose delay grows with the load while the model's table holds it
fixed. ``make views-fails`` writes a TT model from ``func.sdc`` with its
driving cells and checks it against the same reference. On run ``base_eco``
clock to output moved by 7.3 to 9.6 ps and setup and hold at the inputs by up
to 16.4 ps, and 19 of the 50 figures failed. The tolerance of 5 ps lies
between the two.

Limits of the model
-------------------

- The model holds one clock to output, the late one, and the top uses it for
  hold too. On ``apb_prdata[0]`` at SS the block's early figure is 477.8 ps
  against 606.0 ps, so a top's hold on the block's outputs is optimistic by
  up to that gap and must be judged flat.
- Setup and hold are single values, with no dependence on the slew at the
  pin. The block was timed with ideal slew at its inputs.
- ``VDD`` and ``VSS`` appear as input pins without arcs.
- The model is of the ``func`` mode only.
- Every figure rests on the SRAM views, which are typical-only.

Not checked
-----------

The model was not read by a top-level timer. The check reads the model's
tables itself, with linear interpolation as OpenSTA does. The LEF abstract
was not placed or routed in a top. The GDS, netlist, SPEF and SDC are
copies and are checked only for being present and not empty.
