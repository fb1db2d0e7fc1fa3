source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1

# modes
# The function mode is repaired with the scan enable free, so that the scan
# paths get repaired too; scan_en itself is held in both signed-off modes, so
# it is not timed. The APB tree is delayed to the core tree's mean latency,
# which leaves the crossings between the two clocks within some 20 ps either
# way, and only the shift mode times their hold (both clocks from one source).
# So the function mode's crossing exceptions are lifted and the shift
# constraints read for a pass of their own.
proc function_mode {} {
    source $::env(CONSTRAINTS_SDC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
proc shift_mode {} {
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks apb_pclk]
    unset_path_exceptions -from [get_clocks apb_pclk] -to [get_clocks clk]
    source $::env(SHIFT_SDC)
}
function_mode

# Cells that exist now are locked, so that the detailed placer moves only
# what the repair adds or resizes.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# parasitics
# The nets that the repair makes or changes get placement estimates, and
# every other net the parasitics that the final report extracted from the
# routed layout, read after the estimate so that they replace it. Without an
# estimate the resizer timed each net that it split with no wire at all
# (EST-0027, wire load models). The kit has one set of extraction rules, so
# both corners read the same file.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# A tree built before the APB clock was delayed gets the delay here. A BUFx4
# stage of the balancing took 19.6 ps at SS.
source $::env(FLOW_SCRIPTS)/apb_clock_delay.tcl
if {[$block findInst apb_clock_delay_0] eq "NULL"} {
    delay_apb_clock 19.6
}
# clock gates whose flops see a slow clock edge
# Sign-off holds clock-pin slew to 60 ps at the typical corner, which the
# routed wires of the widest direct-drive gates broke (up to 96 ps in run r2).
# Typical slews ran at about 0.8 of the slow corner's, so a gate whose flops
# see more than 70 ps at SS takes the strongest gate of the kit.
set strong_gate [[ord::get_db] findMaster $::env(ECO_CLOCK_GATE)]
set swapped 0
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set vertex [lindex [$pin vertices] 0]
        set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {$worst * 1e12 > $::env(ECO_CLOCK_SLEW_PS)} {
        [sta::sta_to_db_inst $cell] swapMaster $strong_gate
        incr swapped
    }
}
puts "eco: $swapped clock gates became $::env(ECO_CLOCK_GATE)"

set_dont_use $::env(DONT_USE_CELLS)

# slew and capacitance with the routed wires
# Placement's repair judged slew from estimated wires. In run r4 a BUFx10 on
# a select line of the miss table drove 114 pins at 352.6 ps (limit 320) once
# routed, and no stage after placement repairs slew.
repair_design

unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

# hold in both modes
# A last function-mode pass takes back what the shift pass cost it (run r4's
# repair: +4.8 ps before the shift pass, +3.3 after). Hold buffers may take
# setup down to the setup margin, not below it.
proc repair_hold {mode} {
    puts "eco: hold repair, $mode mode"
    report_worst_slack -min
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
    # the worst path that is left, for the record of what limits the margin
    report_checks -path_delay min -format full_clock_expanded -digits 1
}

# endpoints that the repair left under its margin
# repair_timing -hold stopped short of the margin on L2 fill port registers
# (RSZ-0064; run r4: fill_data_q[62] at +4.8 ps, its data a 37 ps wire from the
# input buffer, and no buffer added). Each endpoint under the margin whose
# setup slack is at least ECO_MEND_SETUP gets a hold buffer of its own beside
# it. It is named as the resizer names its hold buffers, so that the hold
# buffer count includes it.
proc next_hold_index {} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold([0-9]+)$} [$inst getName] -> n]} { set last [expr {max($last, $n)}] }
    }
    return [expr {$last + 1}]
}
proc mend_hold {mode} {
    # one library cell of the several corners' libraries
    set cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
    set index [next_hold_index]
    set count 0
    # The path ends are read out first: a later timing query frees them.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::env(ECO_HOLD_MARGIN)] {
        lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    foreach item $found {
        lassign $item pin slack
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {$setup < $::env(ECO_MEND_SETUP)} {
            puts [format "eco: %s hold %.1f ps left, setup %.1f ps" $name $slack $setup]
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name hold$index -net_name hold_net$index
        puts [format "eco: %s hold %.1f ps, buffer hold%d" $name $slack $index]
        incr index
        incr count
    }
    puts "eco: $count hold buffers added beside endpoints, $mode mode"
}

repair_hold function
shift_mode
repair_hold shift
mend_hold shift
function_mode
repair_hold function
mend_hold function

# the modes as sign-off reads them, with the scan enable held
source $::env(CONSTRAINTS_SDC)
puts "eco: function mode as signed off"
report_worst_slack -max
report_worst_slack -min
shift_mode
puts "eco: shift mode as signed off"
report_worst_slack -max
report_worst_slack -min
function_mode

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets to reroute
# Every net on a new, resized or moved cell is rerouted, and so is every other
# net of each cell on those nets. A flop whose data net was rerouted while its
# scan-in net kept its old wire stopped the router twice with DRT-1231 (no
# access point on SI), because the kept wire held the only access that the
# new wires left free.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
        lappend changed $inst
    }
}
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}
set touched {}
foreach inst $changed {
    foreach net [signal_nets $inst] { dict set touched [$net getName] $net }
}
set cells {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
}
dict for {name inst} $cells {
    foreach net [signal_nets $inst] { dict set touched [$net getName] $net }
}
puts "eco: [llength $changed] cells changed, [dict size $cells] cells on their nets, [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The route itself runs in a session of its own (flow/eco_route.tcl), so that
# a route that stops leaves this database as it is.
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
