#!/bin/sh
# usage: scripts/timing_model.tcl DATABASE SPEF SS|TT|FF SDC LOAD_FF LIBERTY REFERENCE PATHS \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments $::env(SCRIPT_ARGS)
lassign $arguments database spef corner sdc load liberty reference paths
if {[llength $arguments] != 8 || $corner ni {SS TT FF} || ![string is double -strict $load]} {
    puts "usage: scripts/timing_model.tcl DATABASE SPEF SS|TT|FF SDC LOAD_FF LIBERTY REFERENCE PATHS"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/parasitics.tcl

# design and the corner's libraries
read_db $database
set block [ord::get_db_block]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
}
# The SRAM views are typical-only, so every corner reads the same ones.
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
    read_liberty $platform/lib/NLDM/$master.lib
}

# parasitics, then constraints
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc

# write_timing_model sets the derates aside, so the reference is taken
# without them too.
unset_timing_derate

# compared ports by edge
set compared {
    west {enq_valid enq_line[0] ret_valid enq_ready}
    north {tagw_valid fetch_req_valid fetch_rsp_valid fetch_rsp_data[0]}
    south {l2_req_ready l2_fill_valid l2_req_valid l2_req_line[0]}
    east {apb_psel apb_pwdata[0] apb_pready apb_prdata[0]}
}
set inputs {}
set outputs {}
dict for {edge names} $compared {
    foreach name $names {
        set port [get_ports $name]
        if {$port eq ""} { error "timing_model: no port $name" }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $edge $port
        } else {
            lappend outputs $edge $port
        }
    }
}

proc ps {seconds} { return [format "%.3f" [expr {$seconds * 1e12}]] }

proc clock_pin {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc edge_name {mark} {
    return [dict get {^ rising v falling} $mark]
}

file delete $paths
set rows {}

# outputs: clock to output at the specification's load
# A load set after the SPEF counts only once the SPEF is read again.
set_load $load [all_outputs]
read_parasitics $spef
foreach {edge port} $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        report_checks -${transition}_to $port -path_delay max -format full_clock_expanded -digits 3 >> $paths
        set figures {}
        foreach delay {max min} {
            set path_end [lindex [find_timing_paths -${transition}_to $port -path_delay $delay] 0]
            if {$path_end eq ""} { error "timing_model: no $delay path to $name at $transition" }
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
                error "timing_model: cannot read the launching clock of $name"
            }
            if {$delay eq "max"} { set launching [list [clock_pin [get_clocks $clock]] [edge_name $mark]] }
            set launch [[sta::find_clock $clock] time [dict get {^ rise v fall} $mark]]
            lappend figures [ps [expr {[$path_end data_arrival_time] - $launch}]]
        }
        lappend rows [list output $edge $name delay {*}$launching $transition {*}$figures $load]
    }
}

# no load outside the block from here on
# The model adds the top's load to each pin's own capacitance, so a load left
# on an output would count twice.
set_load 0 [all_outputs]
read_parasitics $spef

# inputs: setup and hold against each capturing clock edge
# The figure is the one that the model holds: the data delay from the pin,
# less the capture clock's latency, plus the check's own margin.
foreach {edge port} $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            report_checks -${transition}_from $port -path_delay $delay -format full_clock_expanded -digits 3 >> $paths
            set worst {}
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay] {
                set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                set figure [expr {$check eq "setup" ? $data - $latency : $latency - $data}]
                set figure [expr {$figure + [$path_end margin]}]
                set clock_edge [$path_end target_clk_edge]
                set key [list [clock_pin [$clock_edge clock]] [edge_name [$clock_edge transition]]]
                if {![dict exists $worst $key] || $figure > [dict get $worst $key]} {
                    dict set worst $key $figure
                }
            }
            if {[dict size $worst] == 0} { error "timing_model: no $check path from $transition at $name" }
            dict for {key figure} $worst {
                lappend rows [list input $edge $name $check {*}$key $transition [ps $figure] - -]
            }
        }
    }
}

set file [open $reference w]
puts $file "# timing reference of [file tail $database] at $corner, without derates"
puts $file "# kind edge port figure clock_pin clock_edge transition late_ps early_ps load_ff"
foreach row $rows { puts $file [join $row " "] }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { puts $file "supply [$bterm getName]" }
}
close $file

write_timing_model -library_name kathak_ipf_$corner -cell_name kathak_ipf $liberty
puts "timing_model: $corner: [llength $rows] reference figures in $reference, model $liberty"
