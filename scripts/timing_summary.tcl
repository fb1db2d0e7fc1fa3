#!/bin/sh
# usage: scripts/timing_summary.tcl DATABASE func|shift slow|typical|fast SPEF REPORT [-max_transition PS] [-margin PS] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments $::env(SCRIPT_ARGS)
lassign $arguments database mode corner spef report_file
set options [dict merge {-max_transition "" -margin ""} [lrange $arguments 5 end]]
set margin [dict get $options -margin]
if {[llength $arguments] < 5 || $mode ni {func shift} || $corner ni {slow typical fast} || [dict size $options] != 2
        || ($margin ne "" && ![string is double -strict $margin])} {
    puts "usage: scripts/timing_summary.tcl DATABASE func|shift slow|typical|fast SPEF REPORT \[-max_transition PS\] \[-margin PS\]"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/corner_libraries.tcl
source $root/scripts/parasitics.tcl

read_db $database
set tag [dict get {slow SS typical TT fast FF} $corner]
read_corner_libraries $platform $tag
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
read_parasitics $spef
if {[dict get $options -max_transition] ne ""} {
    set_max_transition [dict get $options -max_transition] [current_design]
}

# Worst slack and TNS are summed from the endpoints' own paths, because the
# running totals of an incremental update are not trusted here.
proc endpoint_paths {delay} {
    return [find_timing_paths -path_delay $delay -slack_max 1e6 -group_path_count 1000000 -endpoint_path_count 1]
}

# setup endpoints under the margin by unit, for a speed grade
# A unit is the top-level instance whose name prefixes the cell's. Cells
# outside one (port registers, tree buffers) count as top, and ports as port.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set block [ord::get_db_block]
    set first [lindex [split [[[sta::sta_to_db_pin $pin] getInst] getName] /] 0]
    return [expr {[[$block getTopModule] findModInst $first] ne "NULL" ? $first : "top"}]
}

# The path ends of one search are gone once the next one starts, so the
# margin is counted straight after the setup search.
proc margin_counts {paths margin} {
    set counts [dict create under 0 endpoint {} start {} path {}]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= $margin} continue
        dict incr counts under
        set end [unit_of [get_property $path endpoint]]
        set start [unit_of [get_property $path startpoint]]
        foreach {kind key} [list endpoint $end start $start path "$start to $end"] {
            if {[dict exists $counts $kind $key]} {
                lassign [dict get $counts $kind $key] count worst
                dict set counts $kind $key [list [incr count] [expr {min($worst, $slack)}]]
            } else {
                dict set counts $kind $key [list 1 $slack]
            }
        }
    }
    return $counts
}

set report [open $report_file w]
puts $report "Timing of [file tail $database], mode $mode, corner $tag, SPEF [file tail $spef]"
foreach {delay label} {max setup min hold} {
    set paths [endpoint_paths $delay]
    set slacks [lmap path $paths { get_property $path slack }]
    if {$label eq "setup" && $margin ne ""} { set margin_table [margin_counts $paths $margin] }
    if {[llength $slacks] == 0} {
        puts "timing_summary: no $label paths found"
        exit 1
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set tns 0.0
    set under 0
    foreach slack $slacks {
        if {$slack < 0} { set tns [expr {$tns + $slack}] }
        if {$slack < 50.0} { incr under }
    }
    puts $report [format "%s: worst %.1f ps, TNS %.1f ps, %d endpoints, %d under +50 ps" $label $worst $tns [llength $slacks] $under]
}

set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "worst signal slew: %.1f ps at %s" $worst_slew $worst_pin]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
set count [regexp -all -line {\(VIOLATED\)$} $violations]
puts $report "slew, capacitance and fanout violations: $count"

if {$margin ne ""} {
    puts $report [format "setup margin %+.1f ps: %d endpoints under it" $margin [dict get $margin_table under]]
    foreach {kind label} {endpoint "endpoint unit" start "start unit" path path} {
        foreach key [lsort [dict keys [dict get $margin_table $kind]]] {
            lassign [dict get $margin_table $kind $key] count worst
            puts $report [format "margin %s %s: %d endpoints, worst %.1f ps" $label $key $count $worst]
        }
    }
}
close $report
puts "timing_summary: $mode $tag: $report_file"
