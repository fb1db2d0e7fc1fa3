set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set report_file $::env(REPORTS_DIR)/${stage}_timing.rpt
file delete $report_file

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report [open $report_file w]
foreach corner $::env(CORNERS) {
    puts $report [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# threshold flavours, against the 25% allowed for SLVT
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
foreach flavour {L R SL} {
    if {![dict exists $flavours $flavour]} { dict set flavours $flavour 0 }
}
puts $report [format "cells %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]

# endpoints within 5% of the core period, by unit
set margin [expr {0.05 * 1176}]
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -corner slow -path_group clk \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    set unit [lindex [split [get_full_name [$path_end pin]] /] 0]
    if {![string match u_* $unit]} { set unit top }
    dict lappend endpoints $unit [sta::time_sta_ui [$path_end slack]]
}
puts $report [format "\nslow corner endpoints with under %.1f ps of slack, by unit" $margin]
dict for {unit slacks} $endpoints {
    puts $report [format "%-10s %5d endpoints, worst %.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $report ""
close $report

# worst core-clock paths at the slow corner, one per endpoint
report_checks -path_delay max -corner slow -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_file
