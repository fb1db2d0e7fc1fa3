#!/bin/sh
# usage: scripts/timing_summary.tcl DATABASE func|shift slow|typical|fast SPEF REPORT [-max_transition PS] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments $::env(SCRIPT_ARGS)
lassign $arguments database mode corner spef report_file
set options [dict merge {-max_transition ""} [lrange $arguments 5 end]]
if {[llength $arguments] < 5 || $mode ni {func shift} || $corner ni {slow typical fast} || [dict size $options] != 1} {
    puts "usage: scripts/timing_summary.tcl DATABASE func|shift slow|typical|fast SPEF REPORT \[-max_transition PS\]"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/corner_libraries.tcl

read_db $database
set tag [dict get {slow SS typical TT fast FF} $corner]
read_corner_libraries $platform $tag
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
read_spef $spef
if {[dict get $options -max_transition] ne ""} {
    set_max_transition [dict get $options -max_transition] [current_design]
}

# Worst slack and TNS are summed from the endpoints' own paths, because the
# running totals of an incremental update are not trusted here.
proc endpoint_slacks {delay} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -slack_max 1e6 -group_path_count 1000000 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    return $slacks
}

set report [open $report_file w]
puts $report "Timing of [file tail $database], mode $mode, corner $tag, SPEF [file tail $spef]"
foreach {delay label} {max setup min hold} {
    set slacks [endpoint_slacks $delay]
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
close $report
puts "timing_summary: $mode $tag: $report_file"
