# run on its own, the checks read the stored global placement
if {[[ord::get_db] getChip] eq "NULL"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 3_3_place_gp.odb 2_floorplan.sdc
}

set block [ord::get_db_block]
set problems {}

# constraints: every endpoint timed, every name in the SDC matched
utl::teeStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set output [utl::teeStringEnd]
foreach line [split $output "\n"] {
    if {[regexp {WARNING STA} $line]} {
        lappend problems "constraints: $line"
    }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops
set output [string trim [utl::teeStringEnd]]
if {$output ne ""} {
    lappend problems "check_setup: $output"
}

# macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies: every supply pin on its net, and each grid connected
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "power grid $net: $message"
    }
}

if {[llength $problems]} {
    foreach problem $problems { puts "flow check: $problem" }
    error "flow checks failed: [llength $problems] problems"
}
puts "flow checks: constraints, macros and supplies clean"
