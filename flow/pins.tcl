set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# extent of the placed macros of one master, in um
proc macro_extent {master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set extent {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$extent eq ""} {
            set extent $edges
        } else {
            set extent [list [expr {min([lindex $extent 0], [lindex $edges 0])}] \
                [expr {min([lindex $extent 1], [lindex $edges 1])}] \
                [expr {max([lindex $extent 2], [lindex $edges 2])}] \
                [expr {max([lindex $extent 3], [lindex $edges 3])}]]
        }
    }
    if {$extent eq ""} { error "pin placement: no placed $master_name" }
    return [lmap value $extent {expr {double($value) / $dbu}}]
}

set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
lassign [macro_extent fakeram7_256x34] tag_left tag_bottom tag_right tag_top
lassign [macro_extent fakeregfile_64x64] buffer_left buffer_bottom buffer_right buffer_top
lassign [macro_extent fakeregfile_32x46] queue_left queue_bottom queue_right queue_top

# west: enqueue and return beside the queue macro
set_io_pin_constraint -region [format "left:%.3f-%.3f" $queue_bottom $queue_top] \
    -pin_names [port_names {enq_* ret_*}]

# north: tag write over the west part, fetch lookup over the buffer row
set_io_pin_constraint -region [format "top:0-%.3f" $buffer_left] \
    -pin_names [port_names {tagw_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $buffer_left $buffer_right] \
    -pin_names [port_names {fetch_*}]

# south: L2 request and fill east of the tag row
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $tag_right $die_right] \
    -pin_names [port_names {l2_*}]

# east: APB, clock, reset and scan
set_io_pin_constraint -region [format "right:0-%.3f" $die_top] \
    -pin_names [port_names {apb_* clk rst_n scan_*}]
