set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# M4 pins sit on the 48 nm track grid when the macro origin does.
proc on_track {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set tags [macros_of fakeram7_256x34]
set buffers [macros_of fakeregfile_64x64]
set queues [macros_of fakeregfile_32x46]
if {[llength $tags] != 8 || [llength $buffers] != 8 || [llength $queues] != 1} {
    error "macro placement: expected 8 tag, 8 buffer and 1 queue macros, found [llength $tags], [llength $buffers] and [llength $queues]"
}

# channel widths
# Signal pins leave each macro's pin edge on M4 and turn north or south in the
# channel on M3 and M5, of which half the tracks are taken as free.
set tracks_per_um [expr {0.5 * (1 / 0.036 + 1 / 0.048)}]
# Macros stand in R0 and MY pairs with their pin edges facing across one
# channel, which carries the pins of both.
set tag_pins 79
set buffer_pins 208
set row_halo $::env(MACRO_ROWS_HALO_X)
# The channel also keeps at least 2 um of rows between the row halos, for the
# hold buffers that each macro input needs.
set tag_channel [expr {max(2 * $tag_pins / $tracks_per_um, 2 * $row_halo + 2.0)}]
set buffer_channel [expr {max(2 * $buffer_pins / $tracks_per_um, 2 * $row_halo + 2.0)}]
set tag_channel [expr {ceil($tag_channel * 10) / 10}]
set buffer_channel [expr {ceil($buffer_channel * 10) / 10}]
puts [format "macro placement: tag channel %.3f um, buffer channel %.3f um" $tag_channel $buffer_channel]

# tag row along the south edge from the west corner, way order west to east
lassign [master_size [lindex $tags 0]] tag_width tag_height
set y [on_track $core_bottom]
set x $core_left
foreach {west east} $tags {
    place $west $x $y MY
    place $east [expr {$x + $tag_width + $tag_channel}] $y R0
    set x [expr {$x + 2 * $tag_width + $tag_channel}]
}
set tag_row_east $x

# Buffer row along the north edge to the east corner. Columns c and c+4 drive
# the same read-data bits, so they face each other across one channel.
lassign [master_size [lindex $buffers 0]] buffer_width buffer_height
set y [on_track [expr {$core_top - $buffer_height}]]
set x [expr {$core_right - 4 * (2 * $buffer_width + $buffer_channel)}]
set buffer_row_west $x
foreach column {0 1 2 3} {
    set west [lindex $buffers $column]
    set east [lindex $buffers [expr {$column + 4}]]
    place $west $x $y MY
    place $east [expr {$x + $buffer_width + $buffer_channel}] $y R0
    set x [expr {$x + 2 * $buffer_width + $buffer_channel}]
}

# queue at the west edge, mid-height, pins facing east
set queue [lindex $queues 0]
lassign [master_size $queue] queue_width queue_height
place $queue $core_left [on_track [expr {($core_bottom + $core_top - $queue_height) / 2}]] MY

if {$tag_row_east > $core_right || $buffer_row_west < $core_left} {
    error "macro placement: the macro rows do not fit the core"
}
