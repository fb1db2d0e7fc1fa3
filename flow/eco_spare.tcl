# Spare cells on the routed database of release 1.2. The plan from
# flow/spare_plan.py gives every spare, its tie cells and its tie nets. The
# fill under the new cells comes out, the spares and ties go into the freed
# sites, the gaps left beside them take fill again, and only the tie nets are
# routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_spare_input.odb 6_spare_input.sdc
source $::env(FLOW_SCRIPTS)/eco_patch_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set height [[[lindex [$block getRows] 0] getSite] getHeight]

set before [cell_record]
set before_nets [net_snapshot]
global_route -start_incremental

# plan
set cells {}
set pins {}
set handle [open $::env(SPARE_PLAN)]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell { lappend cells [lrange $fields 1 end] }
        pin { lappend pins [lrange $fields 1 end] }
        cluster {}
        default { error "eco spare: plan line not understood: $line" }
    }
}
close $handle

# fill under the new cells
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] $inst
}
set removed {}
foreach cell $cells {
    lassign $cell name master_name x y orient cluster
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco spare: no master $master_name" }
    set x_max [expr {$x + [$master getWidth]}]
    if {![dict exists $fill_by_row $y]} continue
    set kept {}
    foreach fill [dict get $fill_by_row $y] {
        set box [$fill getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x} {
            lappend removed [$fill getName]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $fill
        }
    }
    dict set fill_by_row $y $kept
}
puts "eco spare: [llength $removed] fill cells removed under the spares"

# spares and ties
foreach cell $cells {
    lassign $cell name master_name x y orient cluster
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set nets 0
foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr nets
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco spare: no pin $inst_name/$pin_name" }
    $iterm connect $net
}
puts "eco spare: [llength $cells] cells and $nets tie nets added"

fill_gaps spare_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Only nets that reach a new cell lose their wires: the tie nets, which have
# none yet. The router keeps the design's layers: a narrower range stops
# global routing at the macro pins on M4 (GRT-0029) and detailed routing at
# any net with wires above it (DRT-0415). Sign-off's frozen layers show which
# layers changed.
set changed [clear_changed_nets $before_nets $before]
puts "eco spare: [llength $changed] nets to route"

# A round after one that stopped with DRT-1231 also removes the wires of
# every net whose guides come within SPARE_CLEAR_MARGIN_UM of the cells that
# the earlier rounds named, because kept wires can take every access point
# that the new cells leave such a pin.
set margin [expr {int($::env(SPARE_CLEAR_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set cleared 0
if {[file exists $::env(SPARE_CLEAR_CELLS)]} {
    set handle [open $::env(SPARE_CLEAR_CELLS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco spare: no cell $name" }
        set box [$inst getBBox]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            foreach guide [$net getGuides] {
                set guide_box [$guide getBox]
                if {[$guide_box xMax] < [$box xMin] - $margin || [$guide_box xMin] > [$box xMax] + $margin} continue
                if {[$guide_box yMax] < [$box yMin] - $margin || [$guide_box yMin] > [$box yMax] + $margin} continue
                odb::dbWire_destroy [$net getWire]
                incr cleared
                break
            }
        }
    }
}
puts "eco spare: round $::env(SPARE_ROUTE_ROUND), wires of $cleared nets removed around earlier failing pins"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_spare_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set report [open $drc_report]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "eco spare: $markers markers"
if {$markers} { error "eco spare: $markers markers remain after detailed routing ($drc_report)" }
if {![design_is_routed]} { error "eco spare: nets are left unrouted" }

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
