Clock report of run ``base_eco``
================================

``make check-clock RUN=base_eco`` runs ``scripts/clock_report.tcl`` on the
final database of run ``base_eco`` with the flow's SPEF, one session for each
corner, and writes ``build/checks/base_eco/clock_report_slow.rpt`` and
``clock_report_fast.rpt``. Run ``base_eco`` is the signed-off layout, built by
``make signoff`` in a clean clone at commit 586da4b. Latency is the late
arrival of the active edge of ``clk`` in ps, with the sign-off SDC's driving
cell on the clock port and its derates. The SRAM views carry no clock latency
of their own, so a macro's figure is the latency at its pin, and these figures
are estimates to the extent of the typical-only SRAM views.

The same script at the typical corner (``scripts/clock_report.tcl ...
typical``) gave a skew of 29.5 ps and an insertion delay of 265.6 ps.

Macro clock pins and root gates at SS
-------------------------------------

The copies of the probe-path and slot gates that serve only leaf gates
(``u_probe_gate/u_icg_gates``, ``u_buffer/u_slot_gate/u_icg_gates``) have no
flops of their own and stand in the report with no latency. Each leaf family
below is summarised over its gates and their copies.

::

    macro                                    pin    latency    slew  clock gate
    u_buffer/g_column[0].u_sram/u_macro      rclk     308.4    20.7  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[0].u_sram/u_macro      wclk     324.6    19.9  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      rclk     323.5    19.3  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      wclk     319.1    19.1  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      rclk     328.2    19.4  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      wclk     320.7    19.9  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      rclk     313.2    19.2  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      wclk     322.1    19.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      rclk     325.2    19.4  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      wclk     323.1    19.7  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      rclk     323.0    19.6  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      wclk     320.1    19.7  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      rclk     329.1    19.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      wclk     319.3    19.7  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      rclk     314.3    19.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      wclk     323.0    19.6  u_buffer/u_fill_gate/u_icg
    u_queue/u_entries/u_macro                rclk     313.8    20.6  u_probe_gate/u_icg
    u_queue/u_entries/u_macro                wclk     312.5    19.1  u_probe_gate/u_icg
    u_tags/g_way[0].u_macro/u_macro          clk      310.4    19.6  u_probe_gate/u_icg
    u_tags/g_way[1].u_macro/u_macro          clk      310.7    20.7  u_probe_gate/u_icg
    u_tags/g_way[2].u_macro/u_macro          clk      310.5    20.1  u_probe_gate/u_icg
    u_tags/g_way[3].u_macro/u_macro          clk      306.3    20.4  u_probe_gate/u_icg
    u_tags/g_way[4].u_macro/u_macro          clk      327.6    19.5  u_probe_gate/u_icg
    u_tags/g_way[5].u_macro/u_macro          clk      307.5    21.6  u_probe_gate/u_icg
    u_tags/g_way[6].u_macro/u_macro          clk      322.5    20.5  u_probe_gate/u_icg
    u_tags/g_way[7].u_macro/u_macro          clk      321.5    21.7  u_probe_gate/u_icg

    gate                                       parent gate                     sinks  gates      min      max     mean    slew
    clk                                        -                                  27     11    312.1    320.4    318.5    21.3
    u_buffer/u_fill_gate/u_icg                 clk                                 8      0    319.1    324.6    321.5    19.9
    u_buffer/u_lookup_gate/u_icg               clk                                25      0    308.4    329.1    318.8    20.7
    u_buffer/u_response_data_gate/u_icg        clk                               256      0    312.1    330.3    319.8    24.1
    u_buffer/u_slot_gate/u_icg                 clk                               204      0    322.8    332.4    327.6    19.1
    u_enq_gate/u_icg                           clk                                46      0    317.0    318.3    317.6    18.4
    u_fetch_req_gate/u_icg                     clk                                41      0    316.4    317.4    316.9    17.3
    u_fill_gate/u_icg                          clk                               262      0    307.5    331.0    316.9    22.4
    u_probe_gate/u_icg                         clk                               766      0    296.9    329.0    316.6    22.1
    u_tagw_gate/u_icg                          clk                                43      0    321.1    326.5    323.0    24.9

    u_buffer/g_slot[*].u_line_gate/u_icg          128 gates  2560 sinks   310.7 to  344.1 ps  slew up to  44.1 ps
    u_filter/g_entry[*].u_gate/u_icg              288 gates  3936 sinks   304.9 to  340.9 ps  slew up to  34.4 ps
    u_filter/u_pass_line_gate/u_icg                 2 gates    40 sinks   311.2 to  318.5 ps  slew up to  42.9 ps
    u_filter/u_pointer_gate/u_icg                  11 gates    96 sinks   304.6 to  340.0 ps  slew up to  41.0 ps
    u_miss/g_entry[*].u_gate/u_icg                 48 gates   736 sinks   308.8 to  326.2 ps  slew up to  50.3 ps
    u_miss/g_queue[*].u_gate/u_icg                  8 gates   160 sinks   314.3 to  320.6 ps  slew up to  47.2 ps
    u_miss/u_request_gate/u_icg                     3 gates    44 sinks   308.9 to  313.7 ps  slew up to  35.3 ps
    u_queue/u_last_line_gate/u_icg                  2 gates    40 sinks   320.0 to  322.1 ps  slew up to  37.5 ps
    u_tags/u_compare_gate/u_icg                     2 gates    40 sinks   319.0 to  322.0 ps  slew up to  38.3 ps
    u_tags/u_relay_gate/u_icg                       7 gates    44 sinks   306.5 to  320.8 ps  slew up to  29.4 ps
    u_tags/u_result_gate/u_icg                      7 gates    40 sinks   304.9 to  315.0 ps  slew up to  29.2 ps

    Core clock domain
    sinks                  9388 flops and 26 macro clock pins
    earliest sink          296.9 ps at u_tags/set_ready[154]$_SDFFE_PP0P_/CLK
    latest sink            344.1 ps at u_buffer/g_slot[44].stored_line[10]$_DFF_P_/CLK
    skew                   47.1 ps, limit 80.0 ps
    insertion delay        344.1 ps, limit 350.0 ps
    mean latency           317.8 ps late, 295.2 ps midway between early and late
    at the clk pin's loads 11.1 ps late, 8.0 ps early (driving cell and wire)
    slowest clock-pin slew 50.3 ps at u_miss/g_entry[0].slot[4]$_DFF_P_/CLK
    APB clock domain
    sinks                  46 flops
    earliest sink          347.2 ps
    latest sink            349.6 ps
    mean latency           348.5 ps late, 328.9 ps midway between early and late
    against the core clock 33.7 ps, midway
    slowest clock-pin slew 19.1 ps

The insertion delay, 344.1 ps, is within the limit of 350 ps and misses the
335 ps aimed at for margin by 9.1 ps. Its latest sinks are the line registers
of buffer slot 44, whose leaf gate is not padded at all. The record *Clock
tree*, section Routed clock of run ``r4``, gives the levels of that branch and
the change that would shorten it, which was not tried.

Macro clock pins and summary at FF
----------------------------------

::

    macro                                    pin    latency    slew  clock gate
    u_buffer/g_column[0].u_sram/u_macro      rclk     207.9    15.1  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[0].u_sram/u_macro      wclk     219.2    14.0  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      rclk     218.3    13.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      wclk     213.7    13.3  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      rclk     223.4    13.6  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      wclk     215.1    14.0  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      rclk     212.0    13.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      wclk     216.5    14.0  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      rclk     220.2    13.6  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      wclk     217.7    13.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      rclk     215.6    13.9  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      wclk     214.8    13.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      rclk     224.5    13.8  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      wclk     213.6    13.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      rclk     213.0    13.7  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      wclk     217.4    13.8  u_buffer/u_fill_gate/u_icg
    u_queue/u_entries/u_macro                rclk     215.1    15.0  u_probe_gate/u_icg
    u_queue/u_entries/u_macro                wclk     213.9    13.3  u_probe_gate/u_icg
    u_tags/g_way[0].u_macro/u_macro          clk      216.5    13.7  u_probe_gate/u_icg
    u_tags/g_way[1].u_macro/u_macro          clk      216.8    14.9  u_probe_gate/u_icg
    u_tags/g_way[2].u_macro/u_macro          clk      216.5    14.2  u_probe_gate/u_icg
    u_tags/g_way[3].u_macro/u_macro          clk      212.3    14.7  u_probe_gate/u_icg
    u_tags/g_way[4].u_macro/u_macro          clk      220.1    13.8  u_probe_gate/u_icg
    u_tags/g_way[5].u_macro/u_macro          clk      209.1    16.1  u_probe_gate/u_icg
    u_tags/g_way[6].u_macro/u_macro          clk      217.0    14.9  u_probe_gate/u_icg
    u_tags/g_way[7].u_macro/u_macro          clk      215.9    16.2  u_probe_gate/u_icg

    Core clock domain
    sinks                  9388 flops and 26 macro clock pins
    earliest sink          198.4 ps at u_filter/insert_pointer[75]$_SDFF_PP0_/CLK
    latest sink            225.8 ps at u_queue/live[6]$_DFF_P_/CLK
    skew                   27.4 ps, limit 80.0 ps
    insertion delay        225.8 ps, limit 350.0 ps
    mean latency           210.0 ps late, 196.1 ps midway between early and late
    at the clk pin's loads 5.8 ps late, 4.4 ps early (driving cell and wire)
    slowest clock-pin slew 33.9 ps at u_miss/g_entry[9].slot[5]$_DFF_P_/CLK
    APB clock domain
    sinks                  46 flops
    earliest sink          220.8 ps
    latest sink            223.3 ps
    mean latency           222.1 ps late, 210.1 ps midway between early and late
    against the core clock 14.1 ps, midway
    slowest clock-pin slew 13.7 ps
