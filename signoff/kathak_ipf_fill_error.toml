include = "signoff/kathak_ipf.limits.toml"
design = "build/eco/fill_error/design.json"

[vars]
run = "fill_error"
stage = "6_final"

[files]
synth = "build/eco/fill_error/flow/results/asap7/kathak_ipf/synth/1_2_yosys.v"
odb = "build/flow/results/asap7/kathak_ipf/$run/$stage.odb"
gds = "build/flow/results/asap7/kathak_ipf/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# clock-domain crossings

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
reason = "scan_out carries shift data only, and shift runs both clocks from one source"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_sync.request"]
reason = "configuration request into the core, two-flop synchroniser u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_sync.acknowledge", "u_apb.u_config_sync.need"]
reason = "acknowledge and need into the APB domain, two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_sync.fill_dropped_sticky", "u_apb.u_config_sync.fill_error_sticky"]
reason = "sticky status bits into the APB domain, a two-flop synchroniser each"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config_sync.word_enable", "u_apb.u_config_sync.word_distance", "u_apb.u_config_sync.word_clear",
        "u_apb.u_config_sync.word_error_clear"]
gated_by = ["u_apb.u_config_sync.request"]
reason = "the configuration word is held from the request until the acknowledge, and the core captures it only on the synchronised request"

# netlist structure

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the core and APB flops of scan chain 7"

[[allow]]
what = "constant_output"
names = [
    "apb_prdata[3]", "apb_prdata[4]", "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]",
    "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]",
    "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]",
    "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
]
reason = "APB read-data bits that no register maps read as 0"

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[3]", "apb_pwdata[4]",
    "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "APB address bits below the word and write-data bits that no register field takes"

# the ECO against the signed-off layout of release 1.0

[frozen]
start = "build/flow/results/asap7/kathak_ipf/base_eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the six flops of the change, each on an existing leaf of its own domain
    "u_apb.pwdata_bit2_q$_DFF_P_",
    "u_apb.u_config_sync.error_clear_pending$_SDFF_PP0_",
    "u_apb.u_config_sync.word_error_clear$_DFFE_PP_",
    "u_apb.u_config_sync.fill_error_sticky$_SDFFE_PP0P_",
    "u_apb.u_config_sync.u_fill_error_sync.sync_first_stage$_DFF_P_",
    "u_apb.u_config_sync.u_fill_error_sync.q$_DFF_P_",
    # the APB padding stage nearest the port comes out, and the next stage
    # takes the port's net
    "apb_clock_delay_12",
    "apb_clock_delay_11",
    # cells that the change makes dead: the old cone of send_pending and of
    # the FILL_DROPPED bit, and a hold buffer on a scan link that moved
    "u_apb._103_",
    "u_apb.u_config_sync._117_",
    "u_apb.u_config_sync._141_",
    "hold7591",
]
reason = "release 1.1 adds the FILL_ERROR flops on existing clock leaves, trims the APB clock padding by one stage to the core's mean latency, and removes the logic that the change leaves dead"

# The patch adds 6 flops, 19 cells of the changed cones and 2 port buffers;
# hold repair of the new paths and of the crossings after the APB padding is
# trimmed adds a few more. A few dozen in all.
[[goal]]
figure = "cells_added"
max = 48

# Every start cell stays where it was: the placer moved new cells only.
[[goal]]
figure = "cells_moved"
max = 0

# Nets of the new and changed cells, the scan links that the chains' balance
# moved, the APB clock root and the fill of new sites. A few hundred at most.
[[goal]]
figure = "nets_rerouted"
max = 300
