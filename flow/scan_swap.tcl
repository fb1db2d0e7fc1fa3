set block [ord::get_db_block]
set db [ord::get_db]

# flops by name, so that the tie groups below follow register buses
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx\d+_ASAP7_75t_} $master_name]} {
        lappend flops [list [$inst getName] $inst]
    } elseif {[regexp {^DFF} $master_name]} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
}
set flops [lsort -dictionary -index 0 $flops]

# SE and SI are held low until the chains are stitched. One tie cell serves
# sixteen flops, which keeps its net short once placed and needs no repair.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_size 16

# Each DFFHQN becomes the SDFH of its threshold flavour, keeping its name and
# nets. With SE low the two cells have the same function from D to QN, in the
# Liberty and in the Verilog models alike, so the swap needs no inverter.
set count 0
foreach entry $flops {
    lassign $entry name inst
    regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge flavour
    set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDF${edge}x1 in the $flavour flavour for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }

    if {$count % $group_size == 0} {
        set group [expr {$count / $group_size}]
        set tie [odb::dbInst_create $block $tie_master scan_tie_low_$group]
        set tie_net [odb::dbNet_create $block scan_tie_low_$group]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$scan_inst findITerm SE] connect $tie_net
    [$scan_inst findITerm SI] connect $tie_net
    incr count
}

puts "scan swap: $count flops replaced by scan flops, [expr {($count + $group_size - 1) / $group_size}] tie cells added"
