#!/bin/sh
# usage: scripts/vt_share.tcl DATABASE [SLVT_LIMIT_PCT] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(SCRIPT_ARGS) database limit
if {$database eq ""} {
    puts "usage: scripts/vt_share.tcl DATABASE \[SLVT_LIMIT_PCT\]"
    exit 2
}
if {$limit eq ""} { set limit 25.0 }
read_db $database

# standard cells by threshold flavour
# Taps, fillers and decaps have no signal pin and are left out, as are the macros.
set names {L LVT R RVT SL SLVT}
set cells {}
set area {}
set unknown {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
        lappend unknown [$master getName]
        continue
    }
    set flavour [dict get $names $suffix]
    dict incr cells $flavour
    dict set area $flavour [expr {[dict exists $area $flavour] ? [dict get $area $flavour] : 0.0}]
    dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[llength $unknown]} {
    puts "vt_share: cannot measure, [llength $unknown] standard cells of no known flavour (first [lindex $unknown 0])"
    exit 2
}
set total [tcl::mathop::+ 0 {*}[dict values $cells]]
if {$total == 0} {
    puts "vt_share: cannot measure, no standard cells in $database"
    exit 2
}
set total_area [tcl::mathop::+ {*}[dict values $area]]

set share {}
foreach flavour {LVT RVT SLVT} {
    if {![dict exists $cells $flavour]} {
        dict set cells $flavour 0
        dict set area $flavour 0.0
    }
    dict set share $flavour [expr {100.0 * [dict get $cells $flavour] / $total}]
    puts [format "%-5s %6d cells %5.1f%%   %9.1f um2 %5.1f%% of the area" $flavour [dict get $cells $flavour] \
        [dict get $share $flavour] [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}

set slvt [dict get $share SLVT]
set verdict [expr {$slvt <= $limit ? "PASS" : "FAIL"}]
puts [format "vt_share: SLVT %.1f%% of %d standard cells, limit %.1f%% (LVT %.1f%%, RVT %.1f%%): %s" \
    $slvt $total $limit [dict get $share LVT] [dict get $share RVT] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
