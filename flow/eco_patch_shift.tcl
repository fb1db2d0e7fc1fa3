# Hold in the shift mode, read alone as sign-off reads it, and the fill.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_eco_function.odb 6_eco_shift.sdc
source $::env(FLOW_SCRIPTS)/eco_patch_procs.tcl
set block [ord::get_db_block]

set before [cell_record]
set before_nets [net_snapshot]
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}
puts "eco: shift mode before repair"
report_worst_slack -max
report_worst_slack -min

unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco: shift mode after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -digits 1

place_new_cells $before

set new_cells [split [string trim [read [open $::env(RESULTS_DIR)/6_eco_new_cells.txt]]] "\n"]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
        lappend new_cells $name
    }
}
restore_fillers $::env(RESULTS_DIR)/6_eco_fillers.txt $new_cells
# each ECO's fill gets names of its own
set fill_prefix ECO_FILL_
if {[env_var_exists_and_non_empty ECO_FILL_PREFIX]} { set fill_prefix $::env(ECO_FILL_PREFIX) }
fill_gaps $fill_prefix $::env(FILL_CELLS)
global_connect
check_placement

set changed [clear_changed_nets $before_nets $before]
global_route -end_incremental
puts "eco: [llength $changed] more nets to route again"
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
