Clock report of run ``fill_error``
==================================

``make eco-fill-error-checks`` runs ``scripts/clock_report.tcl`` on the final
database of run ``fill_error`` (release 1.1) with the flow's SPEF, one
session for each corner, and writes ``build/checks/fill_error/``. The same
script at TT gave a skew of 29.5 ps and an insertion delay of 265.7 ps. The
definitions and the gating branches are those of *Clock report of run
base_eco*. The ECO changed the clock in two places only: the APB padding lost
its stage nearest the port (``apb_clock_delay_12``), and six flops hang on
existing leaves (``fill_error_sticky`` on the core clock, five on the APB
clock). Every core-clock figure is within 0.2 ps of run ``base_eco``'s, and
the APB flops moved from 33.7 ps to 11.3 ps after the core's mean latency at
SS (midway between early and late). These figures are estimates to the
extent of the typical-only SRAM views.

Macro clock pins and summary at SS
----------------------------------

::

    macro                                    pin    latency    slew  clock gate
    u_buffer/g_column[0].u_sram/u_macro      rclk     308.4    20.7  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[0].u_sram/u_macro      wclk     324.4    19.9  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      rclk     323.5    19.3  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      wclk     318.9    19.1  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      rclk     328.2    19.4  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      wclk     320.3    19.9  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      rclk     313.2    19.2  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      wclk     321.6    19.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      rclk     325.2    19.4  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      wclk     322.9    19.7  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      rclk     323.0    19.6  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      wclk     320.0    19.7  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      rclk     329.1    19.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      wclk     318.9    19.7  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      rclk     314.3    19.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      wclk     322.6    19.6  u_buffer/u_fill_gate/u_icg
    u_queue/u_entries/u_macro                rclk     313.9    20.6  u_probe_gate/u_icg
    u_queue/u_entries/u_macro                wclk     312.6    19.1  u_probe_gate/u_icg
    u_tags/g_way[0].u_macro/u_macro          clk      310.4    19.6  u_probe_gate/u_icg
    u_tags/g_way[1].u_macro/u_macro          clk      310.8    20.7  u_probe_gate/u_icg
    u_tags/g_way[2].u_macro/u_macro          clk      310.6    20.1  u_probe_gate/u_icg
    u_tags/g_way[3].u_macro/u_macro          clk      306.3    20.4  u_probe_gate/u_icg
    u_tags/g_way[4].u_macro/u_macro          clk      327.7    19.5  u_probe_gate/u_icg
    u_tags/g_way[5].u_macro/u_macro          clk      307.5    21.6  u_probe_gate/u_icg
    u_tags/g_way[6].u_macro/u_macro          clk      322.5    20.5  u_probe_gate/u_icg
    u_tags/g_way[7].u_macro/u_macro          clk      321.5    21.7  u_probe_gate/u_icg

    Core clock domain

    sinks                  9389 flops and 26 macro clock pins
    earliest sink          296.9 ps at u_tags/set_ready[154]$_SDFFE_PP0P_/CLK
    latest sink            344.1 ps at u_buffer/g_slot[44].stored_line[10]$_DFF_P_/CLK
    skew                   47.2 ps, limit 80.0 ps
    insertion delay        344.1 ps, limit 350.0 ps
    mean latency           317.8 ps late, 295.2 ps midway between early and late
    at the clk pin's loads 11.1 ps late, 8.0 ps early (driving cell and wire)
    slowest clock-pin slew 50.3 ps at u_miss/g_entry[0].slot[4]$_DFF_P_/CLK

    APB clock domain

    sinks                  51 flops
    earliest sink          323.6 ps
    latest sink            326.5 ps
    mean latency           324.9 ps late, 306.5 ps midway between early and late
    against the core clock 11.3 ps, midway
    slowest clock-pin slew 19.4 ps

Macro clock pins and summary at FF
----------------------------------

::

    macro                                    pin    latency    slew  clock gate
    u_buffer/g_column[0].u_sram/u_macro      rclk     207.9    15.1  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[0].u_sram/u_macro      wclk     219.1    14.0  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      rclk     218.3    13.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[1].u_sram/u_macro      wclk     213.6    13.3  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      rclk     223.4    13.6  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[2].u_sram/u_macro      wclk     214.7    14.0  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      rclk     212.0    13.5  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[3].u_sram/u_macro      wclk     216.0    14.0  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      rclk     220.2    13.6  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[4].u_sram/u_macro      wclk     217.6    13.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      rclk     215.6    13.9  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[5].u_sram/u_macro      wclk     214.7    13.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      rclk     224.5    13.8  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[6].u_sram/u_macro      wclk     213.2    13.8  u_buffer/u_fill_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      rclk     213.0    13.7  u_buffer/u_lookup_gate/u_icg
    u_buffer/g_column[7].u_sram/u_macro      wclk     216.9    13.8  u_buffer/u_fill_gate/u_icg
    u_queue/u_entries/u_macro                rclk     215.2    15.0  u_probe_gate/u_icg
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

    sinks                  9389 flops and 26 macro clock pins
    earliest sink          198.4 ps at u_filter/insert_pointer[75]$_SDFF_PP0_/CLK
    latest sink            225.8 ps at u_queue/live[6]$_DFF_P_/CLK
    skew                   27.4 ps, limit 80.0 ps
    insertion delay        225.8 ps, limit 350.0 ps
    mean latency           210.0 ps late, 196.1 ps midway between early and late
    at the clk pin's loads 5.8 ps late, 4.4 ps early (driving cell and wire)
    slowest clock-pin slew 33.9 ps at u_miss/g_entry[9].slot[5]$_DFF_P_/CLK

    APB clock domain

    sinks                  51 flops
    earliest sink          206.1 ps
    latest sink            208.7 ps
    mean latency           207.4 ps late, 196.1 ps midway between early and late
    against the core clock 0.1 ps, midway
    slowest clock-pin slew 13.8 ps
