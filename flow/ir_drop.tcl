set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_floorplan"}]
set report_file $::env(REPORTS_DIR)/${stage}_ir.rpt
file delete $report_file
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# At the floorplan the standard cells are not placed, so the analysis sees only
# the macros and the tap cells. The others, and the tie cells that the
# floorplan step put on their loads' pins, are removed from this session's
# copy of the design. Once placed, cells draw their vectorless power.
set block [ord::get_db_block]
set removed 0
if {$stage eq "2_floorplan"} {
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
} else {
    estimate_parasitics -placement
}

# M8 and M9 carry no resistance in the platform, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macro power from the specification, in watts
set macro_power {fakeram7_256x34 4e-3 fakeregfile_64x64 3e-3 fakeregfile_32x46 2e-3}
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_power $master_name]} {
        set power [dict get $macro_power $master_name]
        foreach corner $::env(CORNERS) {
            set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
        }
        set total [expr {$total + $power}]
    }
}

# static drop per rail, fed over the M9 pins
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set limit_pct 3.0
set report [open $report_file w]
puts $report [format "%s: macro power %.1f mW, %d unplaced standard cells left out" $stage [expr {$total * 1e3}] $removed]
set failed {}
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner slow \
        -voltage_file $::env(REPORTS_DIR)/${stage}_ir_$net.csv
    set output [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*(m?V)} $output -> worst unit]} {
        error "IR drop: no worst drop in the analysis of $net"
    }
    if {$unit eq "mV"} { set worst [expr {$worst / 1e3}] }
    regexp {Total power\s*:\s*([0-9.eE+-]+)} $output -> power
    set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V, limit %.1f%%, at %.1f mW" \
        $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $limit_pct [expr {$power * 1e3}]]
    puts $line
    puts $report $line
    if {100.0 * $worst / $supply > $limit_pct} {
        lappend failed $net
    }
}

if {[llength $failed]} {
    puts $report "FAIL: the drop on $failed exceeds $limit_pct%"
} else {
    puts $report "PASS"
}
close $report
