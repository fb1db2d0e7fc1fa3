#!/bin/sh
# usage: scripts/spare_report.tcl DATABASE REPORT [-limit UM] [-tsv SPARES.tsv] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

proc usage {} {
    puts "usage: scripts/spare_report.tcl DATABASE REPORT \[-limit UM\] \[-tsv SPARES.tsv\]"
    exit 2
}
set arguments $::env(SCRIPT_ARGS)
lassign $arguments database report_file
if {[llength $arguments] < 2 || [llength $arguments] % 2} usage
set limit 25.0
set tsv_file ""
foreach {option value} [lrange $arguments 2 end] {
    switch -- $option {
        -limit { set limit $value }
        -tsv { set tsv_file $value }
        default usage
    }
}
if {![string is double -strict $limit] || $limit <= 0} usage
set limit [expr {double($limit)}]
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $root/scripts/corner_libraries.tcl

# spare types by the function of their master, drive strength left out
set spare_types {NAND2 nand2 NOR2 nor2 INV inv AO21 ao21 OA21 oa21 AO22 ao22 XOR2 xor2 BUF buf SDFH dff}
set type_order [dict values $spare_types]
set flavours {R RVT L LVT SL SLVT}

proc function_of {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "" base
    if {[regexp {^([A-Z0-9]+)x[p0-9]+f?$} $base -> function]} {
        return $function
    }
    return $base
}

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix] && [dict exists $::flavours $suffix]} {
        return [dict get $::flavours $suffix]
    }
    return unknown
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# distance to the nearest of a flat list of x y pairs, and its index
proc nearest {x y points} {
    set best Inf
    set found -1
    set index 0
    foreach {px py} $points {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best} {
            set best $distance
            set found $index
        }
        incr index
    }
    list $best $found
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares, their tie cells, logic cells and registers
set spares {}
set ties {}
set logic {}
set registers {}
set unknown {}
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set master_type [$master getType]
    if {[string match spare_* $name]} {
        if {$master_type eq "CORE_SPACER"} continue
        if {![regexp {^spare_(c[0-9]{2,3})_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind number]} {
            lappend misnamed "$name ($master_name): name not spare_<cluster>_<type>_<n>"
            continue
        }
        if {$master_type in {CORE_TIEHIGH CORE_TIELOW}} {
            set level [dict get {CORE_TIEHIGH hi CORE_TIELOW lo} $master_type]
            if {$kind ne "tie$level"} {
                lappend misnamed "$name ($master_name): a tie cell named as $kind"
            }
            dict set ties $name [dict create inst $inst cluster $cluster level $level number $number]
            continue
        }
        set function [function_of $master_name]
        if {![dict exists $spare_types $function]} {
            lappend unknown "$name ($master_name)"
            continue
        }
        set type [dict get $spare_types $function]
        if {$kind ne $type} {
            lappend misnamed "$name ($master_name): a $type named as $kind"
        }
        lassign [centre $inst] x y
        dict set spares $name [dict create inst $inst master $master_name type $type \
            flavour [flavour_of $master_name] cluster $cluster x $x y $y]
        continue
    }
    if {$master_type ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL|TIE)} $master_name]} continue
    lassign [centre $inst] x y
    lappend logic $name $master_name $x $y
    if {[regexp {^(SDFH|DFF|DLLx1)} $master_name]} {
        lappend registers $name $master_name $x $y
    }
}

set report [open $report_file w]
set checks {}
proc check {name text pass} {
    lappend ::checks [format "spare_report: %s: %s: %s" $name $text [expr {$pass ? "PASS" : "FAIL"}]]
}
puts $report "Spare cells of $database, limit $limit um"
puts $report "[dict size $spares] spares, [dict size $ties] tie cells,\
    [expr {[llength $logic] / 4}] logic cells, [expr {[llength $registers] / 4}] registers"

# spares by type and flavour
proc count {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
set counts {}
set masters_of {}
set clusters {}
dict for {name spare} $spares {
    set type [dict get $spare type]
    set cluster [dict get $spare cluster]
    dict incr counts "$type [dict get $spare flavour]"
    dict incr counts "$type total"
    dict incr counts "$cluster $type"
    dict lappend masters_of $type [dict get $spare master]
    dict lappend clusters $cluster [dict get $spare x] [dict get $spare y]
}
dict for {name tie} $ties {
    set cluster [dict get $ties $name cluster]
    dict incr counts "$cluster tie[dict get $tie level]"
    if {![dict exists $clusters $cluster]} { dict set clusters $cluster {} }
}
puts $report "\nSpares by type and flavour"
puts $report [format "%-6s %6s %6s %6s %6s  %s" type RVT LVT SLVT total masters]
set missing {}
foreach type $type_order {
    set row {}
    foreach flavour {RVT LVT SLVT total} {
        lappend row [count $counts "$type $flavour"]
    }
    if {[count $counts "$type total"] == 0} {
        lappend missing $type
        set names -
    } else {
        set names [lsort -unique [dict get $masters_of $type]]
    }
    puts $report [format "%-6s %6d %6d %6d %6d  %s" $type {*}$row $names]
}
set other_flavours [dict size [dict filter $spares script {name spare} {
    expr {[dict get $spare flavour] eq "unknown"}
}]]
if {$other_flavours} {
    puts $report "$other_flavours spares of no known flavour"
}

# spares and tie cells by cluster, at the mean centre of their spares
puts $report "\nSpares and tie cells by cluster"
set kinds [concat $type_order tielo tiehi]
puts $report [format "%-7s %7s %7s[string repeat { %5s} [llength $kinds]]" cluster "x um" "y um" {*}$kinds]
foreach cluster [lsort [dict keys $clusters]] {
    set points [dict get $clusters $cluster]
    if {[llength $points]} {
        set x_sum 0.0
        set y_sum 0.0
        foreach {x y} $points {
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set line [format "%-7s %7.1f %7.1f" $cluster [expr {2 * $x_sum / [llength $points]}] \
            [expr {2 * $y_sum / [llength $points]}]]
    } else {
        set line [format "%-7s %7s %7s" $cluster - -]
    }
    foreach kind $kinds {
        append line [format " %5d" [count $counts "$cluster $kind"]]
    }
    puts $report $line
}

check spares "[dict size $spares] in [dict size $clusters] clusters,\
    [llength $unknown] of an unknown master" [expr {[dict size $spares] > 0 && [llength $unknown] == 0}]
foreach entry $unknown {
    puts $report "unknown spare master: $entry"
}
check types "[expr {[llength $type_order] - [llength $missing]}] of [llength $type_order]\
    [expr {[llength $missing] ? "(missing [join $missing {, }])" : "present"}]" [expr {[llength $missing] == 0}]

# tie cells and their nets
dict for {name tie} $ties {
    set output ""
    foreach iterm [[dict get $tie inst] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set output $iterm }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    set expected spare_[dict get $tie cluster]_[dict get $tie level]_[dict get $tie number]
    if {$net eq "NULL"} {
        lappend misnamed "$name: output has no net"
    } elseif {[$net getName] ne $expected} {
        lappend misnamed "$name: output net [$net getName], not $expected"
    }
    dict set ties $name pin [expr {$output eq "" ? "" : "$name/[[$output getMTerm] getName]"}]
}

# spare inputs, each on a tie net of its own cluster
set inputs 0
set floating {}
set used_outputs 0
dict for {name spare} $spares {
    set cluster [dict get $spare cluster]
    foreach iterm [[dict get $spare inst] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { incr used_outputs }
            continue
        }
        incr inputs
        set pin $name/[$mterm getName]
        if {$net eq "NULL"} {
            lappend floating "$pin: no net"
            continue
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} { lappend drivers [[$other getInst] getName] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers "port [$bterm getName]" }
        }
        if {[llength $drivers] == 0} {
            lappend floating "$pin: net [$net getName] has no driver"
        } elseif {[llength $drivers] > 1 || ![dict exists $ties [lindex $drivers 0]] ||
                  [dict get $ties [lindex $drivers 0] cluster] ne $cluster} {
            lappend floating "$pin: net [$net getName] driven by [join $drivers {, }], not a tie cell of $cluster"
        }
    }
}
puts $report "\n$inputs spare inputs, [llength $floating] floating"
puts $report "$used_outputs spare outputs with a net"
foreach entry $floating {
    puts $report "floating input $entry"
}
foreach entry $misnamed {
    puts $report "naming: $entry"
}
check "floating inputs" "[llength $floating] of $inputs spare inputs" [expr {$inputs > 0 && [llength $floating] == 0}]
check names "[llength $misnamed] spares or tie cells off the naming convention" [expr {[llength $misnamed] == 0}]

# distances
# Every logic cell is measured against every spare of the type. With some
# hundred spares of a type this takes seconds, so no search structure is built.
puts $report "\nWorst distance from a logic cell to the nearest spare of each type, limit $limit um"
puts $report [format "%-6s %6s %9s %7s  %-36s %-24s %s" type spares "worst um" beyond cell master "nearest spare"]
proc worst_distance {cells type} {
    set points {}
    set names {}
    dict for {name spare} $::spares {
        if {[dict get $spare type] eq $type} {
            lappend points [dict get $spare x] [dict get $spare y]
            lappend names $name
        }
    }
    set worst -1.0
    set beyond 0
    set cell -
    set master -
    set spare -
    foreach {name cell_master x y} $cells {
        lassign [nearest $x $y $points] distance index
        if {$distance > $::limit} { incr beyond }
        if {$distance > $worst} {
            set worst $distance
            set cell $name
            set master $cell_master
            set spare [lindex $names $index]
        }
    }
    list $worst $beyond $cell $master $spare
}
foreach type $type_order {
    if {$type in $missing} {
        puts $report [format "%-6s %6d %9s %7s  %-36s %-24s %s" $type 0 - - - - -]
        check "distance $type" "no spare of this type" 0
        continue
    }
    lassign [worst_distance $logic $type] worst beyond cell master spare
    puts $report [format "%-6s %6d %9.2f %7d  %-36s %-24s %s" $type [count $counts "$type total"] \
        $worst $beyond $cell $master $spare]
    check "distance $type" [format "worst %.2f um (%s), %d logic cells beyond %.1f um" $worst $cell $beyond $limit] \
        [expr {$worst >= 0 && $beyond == 0}]
}
if {"dff" in $missing || [llength $registers] == 0} {
    check registers "[expr {[llength $registers] / 4}] registers, no spare flop" 0
} else {
    lassign [worst_distance $registers dff] worst beyond cell master spare
    puts $report [format "\nWorst distance from a register to the nearest spare flop: %.2f um, %s (%s) to %s,\
        %d of %d registers beyond %.1f um" $worst $cell $master $spare $beyond [expr {[llength $registers] / 4}] \
        $limit]
    check registers [format "worst %.2f um (%s) to a spare flop, %d registers beyond %.1f um" \
        $worst $cell $beyond $limit] [expr {$beyond == 0}]
}

# leakage at TT and SS
# corner_libraries.tcl reads the libraries of one corner. Its reads are
# steered into the corner being loaded, so that both corners share one list.
define_corners typical slow
rename read_liberty read_liberty_corners
foreach {corner tag} {typical TT slow SS} {
    proc read_liberty {file} "read_liberty_corners -corner $corner \$file"
    read_corner_libraries $platform $tag
}
rename read_liberty ""
rename read_liberty_corners read_liberty
read_sdc $root/constraints/func.sdc

# The tie outputs are held at their levels. A spare gate's leakage follows
# the constants of its ties in any case, but a spare flop's state is not a
# constant, and without the hold its tied inputs would be averaged over both
# levels as if they were primary inputs.
dict for {name tie} $ties {
    set pin [dict get $tie pin]
    if {$pin eq ""} continue
    set_power_activity -pins [get_pins $pin] -activity 0 -duty [dict get {hi 1 lo 0} [dict get $tie level]]
}

# A spare flop's clock is tied, so it keeps the state it powered up in. Its
# outputs are held at an even duty rather than at the level of its data tie.
dict for {name spare} $spares {
    if {[dict get $spare type] ne "dff"} continue
    foreach iterm [[dict get $spare inst] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set_power_activity -pins [get_pins $name/[[$iterm getMTerm] getName]] -activity 0 -duty 0.5
        }
    }
}
set leakage {}
set unparsed {}
foreach corner {typical slow} {
    set scene [sta::find_scene $corner]
    dict for {name spare} [dict merge $spares $ties] {
        set kind [expr {[dict exists $spare type] ? [dict get $spare type] : "tie"}]
        set power [sta::instance_power [get_cells $name] $scene]
        set figure [lindex $power 2]
        if {[llength $power] != 4 || ![string is double -strict $figure] || $figure <= 0} {
            lappend unparsed "$name at $corner: $power"
            continue
        }
        dict set leakage $corner $kind [expr {([dict exists $leakage $corner $kind] ?
            [dict get $leakage $corner $kind] : 0.0) + $figure}]
    }
    # total, sequential, combinational, clock, macro and pad, four figures each
    set groups [sta::design_power $scene]
    set design [expr {[llength $groups] == 24 ? [lindex $groups 2] - [lindex $groups 18] : "none"}]
    if {![string is double -strict $design] || $design <= 0} {
        lappend unparsed "design at $corner: $groups"
        set design 0.0
    }
    dict set leakage $corner design $design
}
puts $report "\nLeakage of the spares and their tie cells, the tie outputs at their levels\
    and the flop states at an even duty"
puts $report [format "%-6s %6s %10s %10s" type cells "TT uW" "SS uW"]
foreach kind [concat $type_order tie] {
    set cells [expr {$kind eq "tie" ? [dict size $ties] : [count $counts "$kind total"]}]
    set figures {}
    foreach corner {typical slow} {
        lappend figures [expr {[dict exists $leakage $corner $kind] ? [dict get $leakage $corner $kind] * 1e6 : 0.0}]
    }
    puts $report [format "%-6s %6d %10.4f %10.4f" $kind $cells {*}$figures]
}
foreach corner {typical slow} tag {TT SS} {
    set total 0.0
    dict for {kind figure} [dict get $leakage $corner] {
        if {$kind ne "design"} { set total [expr {$total + $figure}] }
    }
    set design [dict get $leakage $corner design]
    set share [expr {$design > 0 ? 100.0 * $total / $design : 0.0}]
    puts $report [format "%s: spares and tie cells %.4f uW of the standard cells' %.2f uW (%.2f%%)" \
        $tag [expr {$total * 1e6}] [expr {$design * 1e6}] $share]
    set corner_unparsed [lsearch -all -inline -glob $unparsed "* $corner: *"]
    check "leakage $tag" [format "spares and tie cells %.4f uW, %.2f%% of the standard cells, %d figures missing" \
        [expr {$total * 1e6}] $share [llength $corner_unparsed]] \
        [expr {[llength $corner_unparsed] == 0 && $total > 0 && $design > 0}]
}
foreach entry $unparsed {
    puts $report "no leakage for $entry"
}

# spare list for scripts/spare_pick
if {$tsv_file ne ""} {
    set tsv [open $tsv_file w]
    puts $tsv [join {name master type flavour cluster x_um y_um} "\t"]
    foreach name [lsort -dictionary [dict keys $spares]] {
        set spare [dict get $spares $name]
        puts $tsv [join [list $name [dict get $spare master] [dict get $spare type] [dict get $spare flavour] \
            [dict get $spare cluster] [format %.3f [dict get $spare x]] [format %.3f [dict get $spare y]]] "\t"]
    }
    close $tsv
}

set failed [llength [lsearch -all $checks "*: FAIL"]]
lappend checks "spare_report: [llength $checks] checks, $failed failed: [expr {$failed ? "FAIL" : "PASS"}]"
puts $report ""
foreach line $checks {
    puts $report $line
    puts $line
}
close $report
exit [expr {$failed ? 1 : 0}]
