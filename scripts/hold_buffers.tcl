#!/bin/sh
# usage: scripts/hold_buffers.tcl DATABASE [LIMIT_PCT] \
SCRIPT_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(SCRIPT_ARGS) database limit
if {$database eq ""} {
    puts "usage: scripts/hold_buffers.tcl DATABASE \[LIMIT_PCT\]"
    exit 2
}
if {$limit eq ""} { set limit 10.0 }
read_db $database

# hold buffers against all standard cells
# The resizer's hold repair names each buffer it inserts holdN, under the top
# or under a module, and no other step of the flow uses that prefix.
set pattern {(^|/)hold[0-9]+$}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $pattern [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}

if {$cell_area == 0.0} {
    puts "hold_buffers: cannot measure, no standard cells in $database"
    exit 2
}

# every match must be a buffer or a delay cell
foreach name [dict keys $hold_masters] {
    if {![regexp {^(BUF|HB)} $name]} {
        puts "hold_buffers: cannot measure, instances named like hold buffers are $name cells"
        exit 2
    }
}

puts "instance names matched: $pattern"
dict for {name count} $hold_masters {
    puts [format "%-22s %6d" $name $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "hold_buffers: %.2f%% of the standard-cell area (%d buffers, %.1f of %.1f um2), limit %.1f%%: %s" \
    $share $hold_count $hold_area $cell_area $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
