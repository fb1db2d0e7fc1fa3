source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_eco_input.odb 6_eco_input.sdc
source $::env(FLOW_SCRIPTS)/eco_patch_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Cells that exist now keep their place. Fill cells come back in the
# shift-mode session, where no new cell stands.
set before [cell_record]
set before_nets [net_snapshot]
save_fillers $::env(RESULTS_DIR)/6_eco_fillers.txt
remove_fillers
global_route -start_incremental

# netlist patch
# flow/eco_patch.py lists the registers that the change adds, the cells of
# the changed fan-in cones and the endpoints that move to them.
source $::env(ECO_PATCH)
set new_cells {}
foreach name $eco_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} { error "eco: net $name exists already" }
}
foreach register $eco_registers {
    lassign $register name master pins sibling
    set inst [odb::dbInst_create $block [scan_master $master] $name]
    foreach {pin target} [concat {*}$pins] {
        if {[lindex $target 0] eq "new"} {
            [$inst findITerm $pin] connect [odb::dbNet_create $block [lindex $target 1]]
        }
    }
}
foreach register $eco_registers {
    lassign $register name master pins sibling
    set inst [$block findInst $name]
    set twin [$block findInst $sibling]
    foreach {pin target} [concat {*}$pins] {
        if {[lindex $target 0] ne "new"} {
            [$inst findITerm $pin] connect [target_net $target]
        }
    }
    # The new register hangs on its twin's clock leaf and scan enable, and
    # stands beside it.
    [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$twin findITerm SE] getNet]
    lassign [$twin getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    puts "eco: register $name beside $sibling"
}
foreach cell $eco_cells {
    lassign $cell name master origin pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    foreach {pin target} [concat {*}$pins] {
        [$inst findITerm $pin] connect [target_net $target]
    }
    lappend new_cells $inst
}
foreach connection $eco_connections {
    lassign $connection endpoint target
    lassign $endpoint owner pin
    if {$owner eq "port"} {
        drive_output $pin [target_net $target]
    } else {
        set iterm [[$block findInst $owner] findITerm $pin]
        $iterm disconnect
        $iterm connect [target_net $target]
    }
    puts "eco: endpoint $owner $pin moved to the patched cone"
}

# The cells of the changed cones go to the middle of what they connect, then
# the detailed placer finds them free sites.
foreach pass {1 2} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "PLACED" && [string match eco_*cell_* [$inst getName]] == 0} continue
        place_at_centre $inst
    }
}
set removed [remove_dead_cells $before_nets]
puts "eco: [llength $new_cells] cells added by the patch, [llength $removed] cells removed as dead"

# timing
# The nets that the patch made get placement estimates, and every other net
# the parasitics extracted from the routed start. Both are read again after
# each change of the netlist.
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
    }
}
source $::env(CONSTRAINTS_SDC)
read_parasitics

# APB clock padding
# The delay chain at the APB clock's root was sized before the routed tree
# and puts the APB flops past the core's mean latency at SS. Its stages
# nearest the port come out until the APB mean latency is nearest the core's.
# A change that keeps the clock tree leaves the offset out.
if {[env_var_exists_and_non_empty ECO_APB_OFFSET_PS]} {
    trim_apb_padding $::env(ECO_APB_OFFSET_PS)
}

# scan
# The new flops join chains so that the eight chains still differ by at most
# one flop: APB flops join the APB end of the last chain, and core flops of
# that chain move to the shortest chains to make room.
set chains [trace_chains]
foreach register $eco_registers {
    set inst [$block findInst [lindex $register 0]]
    set chains [join_chain $chains $inst]
}
set chains [balance_chains $chains]
dict for {index chain} $chains {
    puts "eco: chain $index [chain_flops $chain] flops"
}
lappend removed {*}[remove_dead_cells $before_nets]
read_parasitics

# repair, function mode with the scan enable free
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
repair_design
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco: function mode after repair"
report_worst_slack -max
report_worst_slack -min

# new cells only move
place_new_cells $before

set changed [clear_changed_nets $before_nets $before]
global_route -end_incremental
puts "eco: [llength $changed] nets to route again"

# cells that are new or changed, for the fill of the next session
set out [open $::env(RESULTS_DIR)/6_eco_new_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
        puts $out $name
    }
}
close $out

# The shift mode's hold repair runs in a session of its own
# (flow/eco_patch_shift.tcl), which reads only the shift constraints.
orfs_write_db $::env(RESULTS_DIR)/6_eco_function.odb
