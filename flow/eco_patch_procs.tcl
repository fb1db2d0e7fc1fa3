# database net of a target in the patch: {pin INST PIN}, {net NAME},
# {new NAME} or {port NAME}
proc target_net {target} {
    set block [ord::get_db_block]
    lassign $target kind name pin
    switch $kind {
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no cell $name in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
            return $net
        }
        net - new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name" }
            return $net
        }
        port {
            return [input_buffer $name]
        }
        default { error "eco: unknown target $target" }
    }
}

# The output of an input port's buffer. A port that nothing read before gets
# one beside its pin, as the flow buffers every port.
proc input_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[string match eco_input_* [[$iterm getInst] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {[llength [$net getITerms]] > 0} { return $net }
    set name eco_input_[string map {[ _ ] {}} $port]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    place_at_pin $inst $bterm
    lappend ::new_cells $inst
    return $output
}

# An output port that a tie cell held now takes a buffer from the new cone.
proc drive_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                $iterm disconnect
                continue
            }
            set input [$driver findITerm A]
            $input disconnect
            $input connect $net
            return
        }
    }
    set name eco_output_[string map {[ _ ] {}} $port]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    place_at_pin $inst $bterm
    lappend ::new_cells $inst
}

proc place_at_pin {inst bterm} {
    set block [ord::get_db_block]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# the scan flop of a synthesised flop's master (DFFHQNx1_ASAP7_75t_L to
# SDFHx1_ASAP7_75t_L), as the flow's scan swap takes it
proc scan_master {master} {
    if {![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_([A-Z]+)$} $master -> edge flavour]} {
        error "eco: $master has no scan twin"
    }
    return [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$flavour]
}

# a placed cell at the mean place of the placed cells on its nets
proc place_at_centre {inst} {
    set total_x 0
    set total_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
            lassign [$cell getLocation] x y
            incr total_x $x
            incr total_y $y
            incr count
        }
    }
    if {$count == 0} return
    $inst setLocation [expr {$total_x / $count}] [expr {$total_y / $count}]
    $inst setPlacementStatus PLACED
}

# Cells whose outputs no longer reach a pin go, until none is left. Only a
# cell whose output net had loads in the start qualifies, so that the tree's
# dummy loads (clkload*) and cells without outputs stay.
proc remove_dead_cells {before_nets} {
    set block [ord::get_db_block]
    set removed {}
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set outputs 0
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} { incr used; continue }
                set name [$net getName]
                if {![dict exists $before_nets $name] || [llength [dict get $before_nets $name]] < 2} { incr used; continue }
                if {[llength [$net getBTerms]] > 0} { incr used; continue }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { incr used; break }
                }
            }
            if {$outputs > 0 && $used == 0} { lappend dead $inst }
        }
        if {[llength $dead] == 0} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            puts "eco: dead cell [$inst getName] ([[$inst getMaster] getName]) removed"
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}

# The padding stages nearest the APB clock port come out, one at a time,
# while that brings the APB flops nearer the core's mean latency. The offset
# is the clock report's (scripts/clock_report.tcl at SS, midway between early
# and late), which this session cannot give with both corners loaded, and
# each stage counts with its late delay at SS. Stage N drives stage N-1, and
# stage 0 the APB tree.
proc trim_apb_padding {offset} {
    set block [ord::get_db_block]
    set removed {}
    set stages [lsort -integer -decreasing [lmap inst [$block getInsts] {
        if {![regexp {^apb_clock_delay_([0-9]+)$} [$inst getName] -> index]} continue
        set index
    }]]
    puts [format "eco: APB flops %.1f ps after the core's mean latency at SS, midway" $offset]
    foreach index $stages {
        set inst [$block findInst apb_clock_delay_$index]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set delay [expr {[get_property [get_pins apb_clock_delay_$index/Y] arrival_max_rise] - \
                         [get_property [get_pins apb_clock_delay_$index/A] arrival_max_rise]}]
        if {abs($offset - $delay) >= abs($offset)} break
        foreach iterm [$output getITerms] {
            if {$iterm eq [$inst findITerm Y]} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set offset [expr {$offset - $delay}]
        lappend removed [list apb_clock_delay_$index $delay]
        puts [format "eco: padding stage apb_clock_delay_%d removed (%.1f ps), APB flops about %.1f ps from the core's mean" \
                  $index $delay $offset]
    }
    return $removed
}

# scan chains
# A chain is the list of its flops and lockup latches from scan_in to
# scan_out. The link from a flop to the next may pass through buffers (hold
# buffers on scan paths).
proc scan_next {net} {
    set stack [list $net]
    set depth 0
    while {[llength $stack] && $depth < 8} {
        set next_stack {}
        foreach current $stack {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDF* $master]} { return $iterm }
                if {$pin eq "D" && [string match scan_lockup_latch* [$inst getName]]} { return $iterm }
                if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                    lappend next_stack [[$inst findITerm Y] getNet]
                }
            }
        }
        set stack $next_stack
        incr depth
    }
    return ""
}

proc scan_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] has no scan output"
}

proc scan_input {inst} {
    if {[string match scan_lockup_latch* [$inst getName]]} { return [$inst findITerm D] }
    return [$inst findITerm SI]
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        set chain {}
        set net [$bterm getNet]
        while 1 {
            set iterm [scan_next $net]
            if {$iterm eq ""} break
            set inst [$iterm getInst]
            lappend chain $inst
            set net [scan_output $inst]
            if {[llength $chain] > 100000} { error "eco: chain $index loops" }
        }
        dict set chains $index $chain
    }
    return $chains
}

proc chain_flops {chain} {
    set count 0
    foreach inst $chain {
        if {![string match scan_lockup_latch* [$inst getName]]} { incr count }
    }
    return $count
}

proc latch_position {chain} {
    set position 0
    foreach inst $chain {
        if {[string match scan_lockup_latch* [$inst getName]]} { return $position }
        incr position
    }
    return -1
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the member of a part of a chain nearest a cell, never the chain's last
proc nearest_member {chain first last inst} {
    set best -1
    set best_distance 0
    set last [expr {min($last, [llength $chain] - 2)}]
    for {set position $first} {$position <= $last} {incr position} {
        set member [lindex $chain $position]
        if {[string match scan_lockup_latch* [$member getName]]} continue
        set length [distance $member $inst]
        if {$best < 0 || $length < $best_distance} {
            set best $position
            set best_distance $length
        }
    }
    return $best
}

# inst joins the chain after the member at position
proc insert_after {chain position inst} {
    set member [lindex $chain $position]
    set next [scan_input [lindex $chain [expr {$position + 1}]]]
    set link [$next getNet]
    $next disconnect
    $next connect [scan_output $inst]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $link
    return [linsert $chain [expr {$position + 1}] $inst]
}

# inst leaves the chain, whose next element takes its scan input
proc remove_from {chain position} {
    set inst [lindex $chain $position]
    set input [scan_input $inst]
    set next [scan_input [lindex $chain [expr {$position + 1}]]]
    set link [$input getNet]
    $next disconnect
    $next connect $link
    $input disconnect
    return [lreplace $chain $position $position]
}

proc twin_of {name} {
    foreach register $::eco_registers {
        if {[lindex $register 0] eq $name} { return [[ord::get_db_block] findInst [lindex $register 3]] }
    }
    error "eco: $name is not a new register"
}

# A new flop whose twin sits behind a lockup latch joins that part of the
# twin's chain. Any other joins the shortest chain without a latch.
proc join_chain {chains inst} {
    set twin [twin_of [$inst getName]]
    dict for {index chain} $chains {
        set latch [latch_position $chain]
        set place [lsearch -exact $chain $twin]
        if {$latch >= 0 && $place > $latch} {
            set position [nearest_member $chain [expr {$latch + 1}] [llength $chain] $inst]
            dict set chains $index [insert_after $chain $position $inst]
            puts "eco: [$inst getName] joins chain $index after [[lindex $chain $position] getName]"
            return $chains
        }
    }
    set target [shortest_chain $chains]
    set chain [dict get $chains $target]
    set position [nearest_member $chain 0 [llength $chain] $inst]
    dict set chains $target [insert_after $chain $position $inst]
    puts "eco: [$inst getName] joins chain $target after [[lindex $chain $position] getName]"
    return $chains
}

proc shortest_chain {chains} {
    set best ""
    dict for {index chain} $chains {
        if {[latch_position $chain] >= 0} continue
        if {$best eq "" || [chain_flops $chain] < [chain_flops [dict get $chains $best]]} { set best $index }
    }
    return $best
}

# Flops of the longest chain's core part move to the shortest chains until
# the lengths differ by at most one. The flop nearest the shortest chain
# moves, after its nearest member there.
proc balance_chains {chains} {
    while 1 {
        set longest ""
        dict for {index chain} $chains {
            if {$longest eq "" || [chain_flops $chain] > [chain_flops [dict get $chains $longest]]} { set longest $index }
        }
        set target [shortest_chain $chains]
        set long [dict get $chains $longest]
        set short [dict get $chains $target]
        if {[chain_flops $long] - [chain_flops $short] <= 1} break
        set latch [latch_position $long]
        set end [expr {$latch >= 0 ? $latch - 1 : [llength $long] - 2}]
        set best ""
        set best_distance 0
        set step [expr {max(1, [llength $short] / 200)}]
        for {set position 0} {$position <= $end} {incr position} {
            set candidate [lindex $long $position]
            for {set other 0} {$other < [llength $short] - 1} {incr other $step} {
                set length [distance $candidate [lindex $short $other]]
                if {$best eq "" || $length < $best_distance} {
                    set best $position
                    set best_distance $length
                }
            }
        }
        set inst [lindex $long $best]
        dict set chains $longest [remove_from $long $best]
        set position [nearest_member $short 0 [llength $short] $inst]
        dict set chains $target [insert_after $short $position $inst]
        puts "eco: [$inst getName] moves from chain $longest to chain $target after [[lindex $short $position] getName]"
    }
    return $chains
}

# connections of every signal net, to find what a session changed
proc net_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

# Every net whose connections changed, or that reaches a cell that is new,
# resized or moved, loses its wires, so that the incremental route routes it
# again. Other wires stay.
proc clear_changed_nets {before_nets before_cells} {
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict keys $touched]
}

proc cell_record {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    return $cells
}

# Fill cells are taken out for the placer and put back afterwards wherever no
# new cell stands, under their own names. New fill takes the gaps left.
proc save_fillers {path} {
    set out [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    close $out
}

proc restore_fillers {path new_cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    # sites that new cells take, by row
    set taken {}
    foreach name $new_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    set handle [open $path]
    set restored 0
    set dropped {}
    while {[gets $handle line] >= 0} {
        lassign $line name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span low high
                if {$low < $x_max && $high > $x} { set free 0; break }
            }
        }
        if {!$free} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    close $handle
    puts "eco: $restored fill cells put back, [llength $dropped] under new cells"
    return $dropped
}

# Gaps in the rows take fill cells, widest first. filler_placement cannot be
# used here, because it ignores the fill cells already placed.
proc fill_gaps {prefix masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fills {}
    foreach name $masters {
        set master [$db findMaster $name]
        lappend fills [list [$master getWidth] $master]
    }
    set fills [lsort -integer -decreasing -index 0 $fills]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$box yMax] - [$box yMin] > [[[lindex [$block getRows] 0] getSite] getHeight]} {
            foreach row [$block getRows] {
                set y [lindex [$row getOrigin] 1]
                if {$y > [$box yMin] && $y < [$box yMax]} { dict lappend spans $y [list [$box xMin] [$box xMax]] }
            }
        }
    }
    set count 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x y
        set row_end [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
        set orient [$row getOrient]
        set x $row_x
        set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
        lappend taken [list $row_end $row_end]
        foreach span $taken {
            lassign $span low high
            if {$high <= $row_x} continue
            set low [expr {min($low, $row_end)}]
            while {$x < $low} {
                set placed 0
                foreach fill $fills {
                    lassign $fill width master
                    if {$x + $width > $low} continue
                    set inst [odb::dbInst_create $block $master ${prefix}[incr count]]
                    if {$inst eq "NULL"} { error "eco: cannot create fill ${prefix}$count" }
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x $width
                    set placed 1
                    break
                }
                if {!$placed} break
            }
            set x [expr {max($x, $high)}]
            if {$x >= $row_end} break
        }
    }
    puts "eco: $count fill cells added in gaps"
}

# Cells whose master and place are those of the record stay locked while the
# detailed placer legalises the rest.
proc place_new_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
