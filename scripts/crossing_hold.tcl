#!/bin/sh
# usage: scripts/crossing_hold.tcl DATABASE slow|typical|fast SPEF REPORT [-margin PS] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments $::env(SCRIPT_ARGS)
lassign $arguments database corner spef report_file
set options [dict merge {-margin 0.0} [lrange $arguments 4 end]]
if {$report_file eq "" || $corner ni {slow typical fast} || [dict size $options] != 1} {
    puts "usage: scripts/crossing_hold.tcl DATABASE slow|typical|fast SPEF REPORT \[-margin PS\]"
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
read_sdc $root/constraints/shift.sdc
read_parasitics $spef

# The shift mode times both clocks as one, so the crossings' hold depends on
# how the two trees match.
set apb [all_registers -clock apb_pclk -edge_triggered]
set core [all_registers -clock clk -edge_triggered]
set groups [list \
    "apb_pclk to clk" [list -from $apb -to $core] \
    "clk to apb_pclk" [list -from $core -to $apb] \
    "scan_out\[7\]" [list -to [get_ports {scan_out[7]}]]]

set report [open $report_file w]
puts $report "Hold of the crossings in shift, [file tail $database] at the $corner corner ($tag), SPEF [file tail $spef]"
puts $report [format "%-18s %9s  %s" crossing "slack ps" "worst path"]
set verdict PASS
set margin [dict get $options -margin]
foreach {name arguments} $groups {
    set paths [find_timing_paths -path_delay min {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "%-18s %9s  %s" $name - "no path found"]
        set verdict FAIL
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $report [format "%-18s %9.1f  %s to %s" $name $slack $from $to]
    if {$slack < $margin} { set verdict FAIL }
}
close $report
puts "crossing_hold: $corner: margin $margin ps, $report_file: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
