#!/bin/sh
# usage: scripts/clock_report.tcl DATABASE slow|typical|fast REPORT [-spef FILE] [-skew_limit PS] [-insertion_limit PS] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments $::env(SCRIPT_ARGS)
lassign $arguments database corner report_file
set options [dict merge {-spef "" -skew_limit 80.0 -insertion_limit 350.0} [lrange $arguments 3 end]]
if {$report_file eq "" || $corner ni {slow typical fast} || [dict size $options] != 3} {
    puts "usage: scripts/clock_report.tcl DATABASE slow|typical|fast REPORT \[-spef FILE\] \[-skew_limit PS\] \[-insertion_limit PS\]"
    exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/parasitics.tcl

# design and the corner's libraries
read_db $database
set block [ord::get_db_block]
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib*]
    }
}
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
    read_liberty $platform/lib/NLDM/$master.lib
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
if {[dict get $options -spef] ne ""} {
    read_parasitics [dict get $options -spef]
    set parasitics "read from [dict get $options -spef]"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (clock wires on M5)"
}

# register clock pins of a clock, each with its late and early latency and its slew
# A falling-edge register counts from the falling edge.
proc clock_pins {clock} {
    set half_period [expr {[get_property $clock period] / 2.0}]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        lappend pins [list $pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [get_property $pin slew_max]]
    }
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        lappend pins [list $pin [expr {[get_property $pin arrival_max_fall] - $half_period}] \
            [expr {[get_property $pin arrival_min_fall] - $half_period}] [get_property $pin slew_max]]
    }
    return $pins
}

# sinks of the core clock, flops and macro clock pins alike
# The macros' views carry no internal clock latency, so their pins count as
# sinks with a latency of zero inside the macro.
set clock [get_clocks clk]
set sinks {}
set sink_early {}
set sink_slews {}
set sink_iterms {}
set macro_pins {}
proc add_sink {pin latency early slew} {
    upvar #0 sinks sinks sink_early sink_early sink_slews sink_slews sink_iterms sink_iterms macro_pins macro_pins
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks $name $latency
    dict set sink_early $name $early
    dict set sink_slews $name $slew
    dict set sink_iterms $name $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} { dict set macro_pins $name $latency }
}
foreach entry [clock_pins $clock] {
    add_sink {*}$entry
}

# Register lists hold one clock pin of a macro only, so every clock pin of
# each macro is added here.
foreach master [lsort -unique $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "is_clock==1"] {
        if {[get_name [get_property $pin clocks]] ne "clk"} {
            puts "clock_report: cannot measure, [get_full_name $pin] is not clocked by clk alone"
            exit 2
        }
        add_sink $pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [get_property $pin slew_max]
    }
}
if {[dict size $sinks] == 0 || [dict size $macro_pins] == 0} {
    puts "clock_report: cannot measure, [dict size $sinks] sinks and [dict size $macro_pins] macro clock pins on clk"
    exit 2
}

# nearest clock gate above each net, found through buffers and inverters
set gate_of_net {}
proc gate_above {net} {
    upvar #0 gate_of_net gate_of_net
    set name [$net getName]
    if {[dict exists $gate_of_net $name]} { return [dict get $gate_of_net $name] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {![llength [$net getBTerms]]} { error "clock net $name has no driver" }
        set gate [[lindex [$net getBTerms] 0] getName]
    } else {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [string map {\\ ""} [$inst getName]]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} { error "clock net $name is driven by [$inst getName], which is no buffer or gate" }
            set gate [gate_above [[lindex $inputs 0] getNet]]
        }
    }
    dict set gate_of_net $name $gate
    return $gate
}

set branch_sinks {}
set branch_slews {}
set sink_gate {}
dict for {name latency} $sinks {
    set gate [gate_above [[dict get $sink_iterms $name] getNet]]
    dict set sink_gate $name $gate
    dict lappend branch_sinks $gate $latency
    dict lappend branch_slews $gate [dict get $sink_slews $name]
}
set parent_of {}
set gates_below {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set parent [gate_above [[$inst findITerm CLK] getNet]]
    dict set parent_of [string map {\\ ""} [$inst getName]] $parent
    dict incr gates_below $parent
}

# figures
set latencies [dict values $sinks]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set skew [expr {$latest - $earliest}]
set skew_limit [dict get $options -skew_limit]
set insertion_limit [dict get $options -insertion_limit]
dict for {name latency} $sinks {
    if {$latency == $earliest} { set earliest_pin $name }
    if {$latency == $latest} { set latest_pin $name }
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set mean_late [mean $latencies]
set mean_midway [mean [lmap name [dict keys $sinks] {
    expr {([dict get $sinks $name] + [dict get $sink_early $name]) / 2.0}
}]]
set slowest_slew [tcl::mathfunc::max {*}[dict values $sink_slews]]
dict for {name slew} $sink_slews {
    if {$slew == $slowest_slew} { set slowest_slew_pin $name }
}

# The SDC's driving cell on clk and the wire to the pin's loads come first in
# every latency above. A top that drives the pin itself replaces them.
set port_net [get_nets [[[$block findBTerm clk] getNet] getName]]
set port_arrivals {}
foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    lappend port_arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
if {![llength $port_arrivals]} {
    puts "clock_report: cannot measure, the clk port drives no cell"
    exit 2
}

# APB clock, for its latency against the core's
set apb_pins [clock_pins [get_clocks apb_pclk]]
if {![llength $apb_pins]} {
    puts "clock_report: cannot measure, no register on apb_pclk"
    exit 2
}
set apb_late [lmap entry $apb_pins {lindex $entry 1}]
set apb_midway [lmap entry $apb_pins {expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}}]
set apb_slews [lmap entry $apb_pins {lindex $entry 3}]

# report
set report [open $report_file w]
puts $report "Clock report of [file tail $database] at the $corner corner ($tag)"
puts $report ""
puts $report "Latency is the late arrival of the active edge of clk in ps, with the driving"
puts $report "cell and derates of the sign-off SDC and parasitics $parasitics."
puts $report "The macros' own clock latency is taken as zero because their views carry none."
puts $report "Slew is the larger of the late rise and fall transitions at a clock pin, in ps."
puts $report ""
puts $report "Macro clock pins"
puts $report ""
puts $report [format "%-40s %-5s %8s %7s  %s" macro pin latency slew "clock gate"]
foreach name [lsort -dictionary [dict keys $macro_pins]] {
    puts $report [format "%-40s %-5s %8.1f %7.1f  %s" [file dirname $name] [file tail $name] \
        [dict get $macro_pins $name] [dict get $sink_slews $name] [dict get $sink_gate $name]]
}
puts $report ""
puts $report "Gating branches (sinks are the flops and macro pins whose nearest gate this is,"
puts $report "slew the slowest among them)"
puts $report ""
puts $report [format "%-42s %-30s %6s %6s %8s %8s %8s %7s" gate "parent gate" sinks gates min max mean slew]
foreach gate [lsort -dictionary [dict keys [dict merge $parent_of $branch_sinks]]] {
    set parent [expr {[dict exists $parent_of $gate] ? [dict get $parent_of $gate] : "-"}]
    set below [expr {[dict exists $gates_below $gate] ? [dict get $gates_below $gate] : 0}]
    if {[dict exists $branch_sinks $gate]} {
        set values [dict get $branch_sinks $gate]
        puts $report [format "%-42s %-30s %6d %6d %8.1f %8.1f %8.1f %7.1f" $gate $parent [llength $values] $below \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
            [tcl::mathfunc::max {*}[dict get $branch_slews $gate]]]
    } else {
        puts $report [format "%-42s %-30s %6d %6d %8s %8s %8s %7s" $gate $parent 0 $below - - - -]
    }
}
puts $report ""
puts $report "Core clock domain"
puts $report ""
puts $report [format "%-22s %d flops and %d macro clock pins" sinks \
    [expr {[dict size $sinks] - [dict size $macro_pins]}] [dict size $macro_pins]]
puts $report [format "%-22s %.1f ps at %s" "earliest sink" $earliest $earliest_pin]
puts $report [format "%-22s %.1f ps at %s" "latest sink" $latest $latest_pin]
puts $report [format "%-22s %.1f ps, limit %.1f ps" skew $skew $skew_limit]
puts $report [format "%-22s %.1f ps, limit %.1f ps" "insertion delay" $latest $insertion_limit]
puts $report [format "%-22s %.1f ps late, %.1f ps midway between early and late" "mean latency" $mean_late $mean_midway]
puts $report [format "%-22s %.1f ps late, %.1f ps early (driving cell and wire)" "at the clk pin's loads" \
    [tcl::mathfunc::max {*}$port_arrivals] [tcl::mathfunc::min {*}$port_arrivals]]
puts $report [format "%-22s %.1f ps at %s" "slowest clock-pin slew" $slowest_slew $slowest_slew_pin]
puts $report ""
puts $report "APB clock domain"
puts $report ""
puts $report [format "%-22s %d flops" sinks [llength $apb_pins]]
puts $report [format "%-22s %.1f ps" "earliest sink" [tcl::mathfunc::min {*}$apb_late]]
puts $report [format "%-22s %.1f ps" "latest sink" [tcl::mathfunc::max {*}$apb_late]]
puts $report [format "%-22s %.1f ps late, %.1f ps midway between early and late" "mean latency" \
    [mean $apb_late] [mean $apb_midway]]
puts $report [format "%-22s %.1f ps, midway" "against the core clock" [expr {[mean $apb_midway] - $mean_midway}]]
puts $report [format "%-22s %.1f ps" "slowest clock-pin slew" [tcl::mathfunc::max {*}$apb_slews]]
close $report

set verdict [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "PASS" : "FAIL"}]
puts [format "clock_report: %s: skew %.1f ps (limit %.1f), insertion delay %.1f ps (limit %.1f) over %d sinks, see %s: %s" \
    $corner $skew $skew_limit $latest $insertion_limit [dict size $sinks] $report_file $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
