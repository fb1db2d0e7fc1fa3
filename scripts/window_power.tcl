#!/bin/sh
# usage: scripts/window_power.tcl DATABASE VCD SCOPE [SPEF] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(SCRIPT_ARGS) database vcd scope spef
if {$scope eq ""} {
    puts "usage: scripts/window_power.tcl DATABASE VCD SCOPE \[SPEF\]"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/parasitics.tcl

# design and the typical libraries
read_db $database
set block [ord::get_db_block]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${release}.lib*]
    }
}
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
set masters [lsort -unique $masters]
foreach master $masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# constraints and parasitics
# Clocks are propagated only once the tree is built (its buffers are named
# clkbuf_), because an untreed clock net would give every flop a huge slew.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $root/constraints/func.sdc
if {$spef ne ""} {
    read_parasitics $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# activity of the window
# The renames come after the parasitics, which keep the database's names.
source $root/scripts/sim_names.tcl
read_vcd -scope $scope $vcd
report_activity_annotation

# standard-cell power, the macros taken out of the design's total
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro 0.0
foreach master $masters {
    foreach inst [get_cells -filter "ref_name == $master" *] {
        set macro [expr {$macro + [lindex [sta::instance_power $inst $scene] 3]}]
    }
}
puts [format "window_power: standard cells %.6e W, macros %.6e W, clock tree %s" \
    [expr {$total - $macro}] $macro [expr {$::clock_tree_built ? "built" : "ideal"}]]
