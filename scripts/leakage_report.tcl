#!/bin/sh
# usage: scripts/leakage_report.tcl DATABASE typical|slow REPORT \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments $::env(SCRIPT_ARGS)
lassign $arguments database corner report_file
if {[llength $arguments] != 3 || $corner ni {typical slow}} {
    puts "usage: scripts/leakage_report.tcl DATABASE typical|slow REPORT"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/corner_libraries.tcl

read_db $database
set tag [dict get {typical TT slow SS} $corner]
read_corner_libraries $platform $tag
read_sdc $root/constraints/func.sdc

# Leakage is OpenSTA's, from the state-dependent tables with the default
# activity propagated from the inputs. Cells without a signal pin (taps,
# fillers, decaps) count neither as cells nor as leakage.
set leakage [dict create SLVT 0.0 LVT 0.0 RVT 0.0 macro 0.0]
set cells [dict create SLVT 0 LVT 0 RVT 0 macro 0]
foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    if {[llength [get_pins -quiet -of_objects $inst]] == 0} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        set group [dict get {SL SLVT L LVT R RVT} $suffix]
    } elseif {[string match fake* $master]} {
        set group macro
    } else {
        puts "leakage_report: cell $master of no known flavour"
        exit 2
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] != 4} {
        puts "leakage_report: no power for [get_full_name $inst]"
        exit 2
    }
    dict set leakage $group [expr {[dict get $leakage $group] + [lindex $power 2]}]
    dict incr cells $group
}

set standard [expr {[dict get $leakage SLVT] + [dict get $leakage LVT] + [dict get $leakage RVT]}]
set standard_cells [expr {[dict get $cells SLVT] + [dict get $cells LVT] + [dict get $cells RVT]}]
if {$standard_cells == 0 || $standard <= 0} {
    puts "leakage_report: no standard-cell leakage found in $database"
    exit 2
}
set report [open $report_file w]
puts $report "Leakage of [file tail $database] at $tag"
puts $report [format "%-14s %7s %8s %12s %8s" group cells "share %" "leakage uW" "share %"]
foreach group {SLVT LVT RVT} {
    puts $report [format "%-14s %7d %8.1f %12.2f %8.1f" $group [dict get $cells $group] \
        [expr {100.0 * [dict get $cells $group] / $standard_cells}] [expr {[dict get $leakage $group] * 1e6}] \
        [expr {100.0 * [dict get $leakage $group] / $standard}]]
}
puts $report [format "%-14s %7d %8s %12.2f" "standard cells" $standard_cells "" [expr {$standard * 1e6}]]
puts $report [format "%-14s %7d %8s %12.2f" macros [dict get $cells macro] "" [expr {[dict get $leakage macro] * 1e6}]]
close $report
puts [format "leakage_report: %s: standard cells %.2f uW, macros %.2f uW, %s" $tag [expr {$standard * 1e6}] \
    [expr {[dict get $leakage macro] * 1e6}] $report_file]
