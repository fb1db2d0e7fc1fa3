# Incremental detailed route of the functional ECO. Only nets without wires
# are routed. A round after one that stopped with DRT-1231 (a pin without an
# access point) first removes the wires of every net whose route guides come
# within ECO_CLEAR_MARGIN_UM of the cells that the earlier rounds named,
# because wires kept around a pin can take every access that the new wires
# leave it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_input.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int($::env(ECO_CLEAR_MARGIN_UM) * $dbu)}]

set cleared 0
if {[file exists $::env(ECO_CLEAR_CELLS)]} {
    set handle [open $::env(ECO_CLEAR_CELLS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco route: no cell $name" }
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $margin}]
        set y_low [expr {[$box yMin] - $margin}]
        set x_high [expr {[$box xMax] + $margin}]
        set y_high [expr {[$box yMax] + $margin}]
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            foreach guide [$net getGuides] {
                set guide_box [$guide getBox]
                if {[$guide_box xMax] < $x_low || [$guide_box xMin] > $x_high} continue
                if {[$guide_box yMax] < $y_low || [$guide_box yMin] > $y_high} continue
                odb::dbWire_destroy $wire
                incr cleared
                break
            }
        }
        puts "eco route: wires around $name removed"
    }
}
puts "eco route: round $::env(ECO_ROUTE_ROUND), wires of $cleared nets removed around earlier failing pins"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco route: $unrouted nets to route"

set pin_access_args {}
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $var]} { lappend pin_access_args $flag $::env($var) }
}
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report {*}$pin_access_args -droute_end_iter 64 -verbose 1

set report [open $drc_report]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "eco route: $markers markers"
if {$markers} { error "eco route: $markers markers remain after detailed routing ($drc_report)" }
if {![design_is_routed]} { error "eco route: nets are left unrouted" }

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
