# Threshold-voltage swaps for leakage on the routed database. The three
# flavours of a cell share footprint and pins, so no wire changes.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/corner_libraries.tcl

read_db $::env(LEAKAGE_INPUT)
read_corner_libraries $platform SS
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $::env(LEAKAGE_SPEF)

# rules, in ps
set setup_floor 30.0
set setup_keep 1.0
set slew_limit 295.0
set guard 0.5
set batch_size 1000

# leakage at TT and the mid-table delay at SS of every cell
set leakage [dict create]
set delay [dict create]
set table [open $::env(LEAKAGE_TABLE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] cell flavour leakage_tt leakage_ss delay_ss
    dict set leakage $cell $leakage_tt
    dict set delay $cell $delay_ss
}
close $table

proc slower_twin {master} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
    return ""
}

proc unit_of {name} {
    set first [lindex [split $name /] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

# cells left as they are
# Clock network cells (tree buffers and inverters, clock gates, the APB
# padding): a slower flavour moves insertion delay and skew. Synchroniser
# flops: a slower flavour lengthens their resolution time. The scan lockup
# latch: it holds chain 7's hold margin across the clock domains.
set kept [dict create]
set objects [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[slower_twin $master] eq "" || ![dict exists $delay $master]} continue
    dict set objects $name $inst
    set reason ""
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} { set reason clock_network }
    }
    if {$reason eq "" && [regexp {_sync/(sync_first_stage|q)\$} $name]} { set reason synchroniser }
    if {$reason eq "" && $name eq "scan_lockup_latch"} { set reason lockup_latch }
    if {$reason ne ""} { dict set kept $name $reason }
}
set reasons [dict create]
dict for {name reason} $kept { dict incr reasons $reason }
dict for {reason count} $reasons { puts "leakage: $count cells kept ($reason)" }
set free 0
dict for {name inst} $objects {
    if {[dict exists $kept $name]} continue
    set master [get_property $inst ref_name]
    if {[dict get $delay $master] ne "-" && [dict get $delay [slower_twin $master]] ne "-"} { incr free }
}
puts "leakage: $free cells may take a slower flavour"

# timing before
proc endpoints_under {limit} {
    set result [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
        dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $result
}

# Worst slack and TNS are summed from the endpoints' own paths, because the
# running totals of an incremental update go stale after replace_cell.
proc timing_summary {label} {
    set slacks [dict values [endpoints_under 1e6]]
    set worst [tcl::mathfunc::min {*}$slacks]
    set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
    set under [llength [lmap slack $slacks {if {$slack >= 50.0} continue; set slack}]]
    puts [format "leakage: %s: worst setup slack %.1f ps, TNS %.1f ps, %d endpoints under +50 ps" $label $worst $tns $under]
}

timing_summary before
set start_slack [endpoints_under [expr {$setup_floor + 10.0}]]
set_max_transition $slew_limit [current_design]
set start_slew [dict create]
# pins over a limit, from the checker's report, which must all be read
proc violators {checks} {
    sta::redirect_string_begin
    report_check_types {*}$checks -violators
    set report [sta::redirect_string_end]
    set result {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin value]} {
            lappend result $pin $value
        } elseif {[string match *VIOLATED* $line]} {
            error "leakage: unread line of the limit report: $line"
        }
    }
    return $result
}

foreach {pin slew} [violators -max_slew] { dict set start_slew $pin $slew }
puts "leakage: [dict size $start_slew] pins over the $slew_limit ps slew bound before the swaps"
if {[sta::max_capacitance_violation_count] != 0} { error "leakage: capacitance limits already broken" }

# An endpoint under the floor keeps its start slack, less setup_keep.
proc floor_of {endpoint} {
    global start_slack setup_floor setup_keep
    if {[dict exists $start_slack $endpoint] && [dict get $start_slack $endpoint] < $setup_floor} {
        return [expr {max([dict get $start_slack $endpoint] - $setup_keep, 0.0)}]
    }
    return $setup_floor
}

proc swap {name master} {
    global objects
    replace_cell [dict get $objects $name] $master
}

# the cells on the worst path to an endpoint
proc path_cells {endpoint} {
    set path [lindex [find_timing_paths -path_delay max -to [sta::find_pin $endpoint] -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $cells]
}

# Swapped cells on the path to each endpoint under its floor, and drivers
# of pins over the slew bound or a capacitance limit, go back and stay.
proc repair {swapped_name} {
    upvar $swapped_name swapped
    global guard start_slew
    set rounds 0
    while 1 {
        set culprits {}
        foreach {endpoint slack} [endpoints_under 40.0] {
            if {$slack >= [floor_of $endpoint] + $guard} continue
            set found 0
            foreach cell [path_cells $endpoint] {
                if {[dict exists $swapped $cell]} { lappend culprits $cell; set found 1 }
            }
            if {!$found} { error "leakage: $endpoint at $slack ps has no swapped cell on its worst path" }
        }
        foreach {pin value} [violators {-max_slew -max_capacitance}] {
            if {[dict exists $start_slew $pin] && $value <= [dict get $start_slew $pin]} continue
            set driver ""
            set pin [sta::find_pin $pin]
            foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $net_pin direction] eq "output"} { set driver [get_full_name [get_cells -of_objects $net_pin]] }
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            set found 0
            foreach candidate [list $driver $cell] {
                if {[dict exists $swapped $candidate]} { lappend culprits $candidate; set found 1 }
            }
            if {!$found} { error "leakage: [get_full_name $pin] at $value over its limit has no swapped driver" }
        }
        if {[llength $culprits] == 0} break
        foreach cell [lsort -unique $culprits] {
            swap $cell [dict get $swapped $cell]
            dict unset swapped $cell
        }
        incr rounds
        puts "leakage: [llength [lsort -unique $culprits]] swaps undone (round $rounds)"
    }
}

# The worst slack at a cell's pins and the delay a swap adds, from its
# stage delay and the twin's delay ratio in the kit. The input pins count
# too, because a flop's data pins are endpoints whose setup time grows.
proc stage_cost {name master twin} {
    global delay objects
    set worst 1e9
    set out 0.0
    set in 0.0
    set clock ""
    foreach pin [get_pins -of_objects [dict get $objects $name]] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set worst [expr {min($worst, [get_property $pin slack_max])}]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$direction eq "output"} {
            set out [expr {max($out, $arrival)}]
        } elseif {[sta::is_clock $pin]} {
            set clock $arrival
        } else {
            set in [expr {max($in, $arrival)}]
        }
    }
    # a register's stage is its clock to output
    if {$clock ne ""} { set in $clock }
    set ratio [expr {[dict get $delay $twin] / [dict get $delay $master]}]
    set cost [expr {max(0.5, ($out - $in) * ($ratio - 1.0))}]
    return [list $worst $cost]
}

set original [dict create]
set swaps {}
foreach {from to} {SL L L R} {
    set candidates {}
    dict for {name inst} $objects {
        set master [get_property $inst ref_name]
        if {[dict exists $kept $name] || ![string match *_ASAP7_75t_$from $master]} continue
        set twin [slower_twin $master]
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        if {[dict get $delay $master] eq "-" || [dict get $delay $twin] eq "-"} continue
        set saving [expr {[dict get $leakage $master] - [dict get $leakage $twin]}]
        if {$saving <= 0} continue
        lassign [stage_cost $name $master $twin] slack cost
        lappend candidates [list $name $master $twin [expr {$saving / $cost}] $cost]
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    puts "leakage: $from to $to: [llength $candidates] candidates"

    set accepted 0
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
        set swapped [dict create]
        foreach candidate [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
            lassign $candidate name master twin score cost
            set slack [lindex [stage_cost $name $master $twin] 0]
            if {$slack - 2.0 * $cost < $setup_floor + $guard} continue
            dict set swapped $name $master
        }
        dict for {name master} $swapped { swap $name [slower_twin $master] }
        repair swapped
        dict for {name master} $swapped {
            if {![dict exists $original $name]} { dict set original $name $master }
            lappend swaps [list $name $master [slower_twin $master]]
        }
        incr accepted [dict size $swapped]
        puts "leakage: $from to $to: batch at $first, [dict size $swapped] swapped, $accepted so far"
    }
}

timing_summary after
write_db $::env(LEAKAGE_OUTPUT)

set list [open $::env(LEAKAGE_SWAPS) w]
puts $list "instance\tunit\tfrom\tto"
foreach swap $swaps {
    lassign $swap name from to
    puts $list [join [list $name [unit_of $name] $from $to] \t]
}
close $list
puts "leakage: [llength $swaps] swaps on [dict size $original] cells written to $::env(LEAKAGE_SWAPS)"
