Scan chains
===========

The chains are stitched by ``flow/scan_stitch.tcl`` after global placement,
on the flops that ``flow/scan_swap.tcl`` made ``SDFHx1`` after the floorplan.
The 9,434 flops form eight chains, two of 1,180 flops and six of 1,179. The
core-domain flops are split into eight bands from south to north, and each band
is walked in six strips, alternately west and east, so that every chain starts
and ends at the east edge beside its ports. Chain 7 takes fewer core flops and
ends with the 46 APB flops behind a ``DLLx1`` lockup latch on the clock of the
last core flop. Every scan port has its own ``BUFx2``, and ``scan_en`` drives
the flops and the clock gates through ``BUFx4``, because ``buffer_ports`` skips
an input under case analysis.

::

    scan stitch: chain 0, 1180 cells, from fill_data_q\[242\]$_DFF_P_ to u_miss/g_entry\[9\].line\[31\]$_DFF_P_
    scan stitch: chain 7, 1180 cells, from u_buffer/g_slot\[2\].stored_line\[0\]$_DFF_P_ to u_apb/u_config_sync/word_distance\[2\]$_DFFE_PP_
    scan stitch: 9434 flops in 8 chains, 46 APB flops behind the lockup latch

The first attempt stopped in global placement::

    Error: global_place.tcl, 78 can't read "::env(TIELO_CELL_AND_PORT)": no such variable

The placement step erases the variables of other stages, so the hook now
finds the tie cells of the scan swap by name and their output pin by
direction.

Checks
------

``scripts/check_floorplan.py`` traces every chain from ``scan_in`` to
``scan_out`` through buffers, inverters and the lockup latch. On the placed
database it reads::

    check_floorplan: 8 scan chains of 1179 to 1180 flops
    check_floorplan: PASS

With the scan input of chain 3's tenth flop moved to the scan enable
(``make check-chains-fails``), it fails as it should::

    check_floorplan: FAIL chain 3 forks or breaks after 9 flops at u_miss/entry_outstanding\[5\]$_SDFF_PP0_: 0 scan loads
    check_floorplan: FAIL chain lengths [1180, 1180, 1179, 9, 1179, 1179, 1179, 1179] differ by more than one flop

``scripts/scan_shift_sim`` shifts 2,460 random bits through the netlist in
Icarus, with the kit's typical Liberty read by Yosys as cell models, and
finds the delay and inversion of each chain at its ``scan_out``. On the
netlist written from global placement, and again on the tree's netlist with
its 2,361 hold buffers, every chain carried the pattern::

    scan_shift_sim: chain 0 shifts through 1180 flops, true at scan_out[0]
    scan_shift_sim: chain 7 shifts through 1179 flops, inverted at scan_out[7]
    scan_shift_sim: PASS, 9434 flops in 8 chains, 2460 shift cycles

With the first SI of the netlist moved to the scan enable, as
``make scan-shift-fails`` does to the final netlist, it fails::

    scan_shift_sim: FAIL chain 6 does not carry the pattern (989 unknown samples)

The simulation takes about five minutes, most of it in Icarus. It has not
run on a routed netlist yet.

Sign-off's ``crossings`` check on the stitched placement found one crossing
from the scan path: ``scan_out[7]`` is driven by an APB flop and timed on
``clk`` in the function mode. It is listed as ``other``, since the port
carries shift data only and shift runs both clocks from one source.
