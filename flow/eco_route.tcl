# Detailed route of the post-route repair, in a session of its own.
# ECO_ROUTE=incremental routes the nets that flow/eco.tcl left without wires
# and keeps every other wire. ECO_ROUTE=full routes every signal and clock net
# again from a new global route, as the flow's own routing stages do. The
# repair stage tries the first and falls back on the second: in run r4 the
# incremental route stopped with DRT-1231 on a pin of a cell that the repair
# had not touched, and a route run again in the session that it stopped in
# ended with 103 markers, where the flow's own route of the same block ends
# with none.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
set block [ord::get_db_block]

set pin_access_args {}
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $var]} { lappend pin_access_args $flag $::env($var) }
}

switch $::env(ECO_ROUTE) {
    incremental {}
    full {
        set count 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        puts "eco route: wires of $count nets removed"
        source $::env(FASTROUTE_TCL)
        source $::env(FLOW_SCRIPTS)/route_layers.tcl
        pin_access {*}$pin_access_args
        global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    default { error "eco route: ECO_ROUTE is $::env(ECO_ROUTE), not incremental or full" }
}

set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report {*}$pin_access_args -droute_end_iter 64 -verbose 1

# A route that ends with markers fails the stage.
set report [open $drc_report]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "eco route: $markers markers"
if {$markers} { error "eco route: $markers markers remain after detailed routing ($drc_report)" }
if {![design_is_routed]} { error "eco route: nets are left unrouted" }

# fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
