include = "signoff/kathak_ipf.limits.toml"
design = "build/eco/rsp_error/design.json"

[vars]
run = "rsp_error"
stage = "6_final"

[files]
synth = "build/eco/rsp_error/flow/results/asap7/kathak_ipf/synth/1_2_yosys.v"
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

# The specification states the static drop at SS, 0.63 V, so power and the
# drop are measured there.
[power]
corner = "SS"

# the ECO against the signed-off layout of release 1.2

[frozen]
start = "build/flow/results/asap7/kathak_ipf/leakage/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    # the gate of the old cone of read_error, which the patch leaves dead
    "u_buffer._15615_",
]
reason = "release 1.4 changes the fan-in of one response register, removes the gate that it leaves dead, and routes on the signal layers alone, below M8"

# The patched cone is three cells (an inverter of the reset, an OR3 and an
# inverter), and repair needed none.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The six nets of the new and changed pins, and the neighbours that the
# router moves to clear the markers of its first pass around the new cells,
# which this flow cannot hold in place, clock trunk and gate nets among them.
# A few dozen in all.
[[goal]]
figure = "nets_rerouted"
max = 40

# Release 1.2 gave 2.6081 mW of leakage and 116.45 mW in all at SS (its
# layout under this configuration); the three cells add well under 1 uW.
[[goal]]
figure = "leakage_power_mw"
max = 2.6090

[[goal]]
figure = "power_mw"
max = 116.50

# release 1.2's floors: setup at +30 ps, and hold no worse than +8.7 ps at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0087
