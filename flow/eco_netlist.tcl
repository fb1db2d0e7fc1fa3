# Flat connections of a synthesised netlist or a database, as JSON for
# flow/eco_patch.py. A netlist is linked as the floorplan links it, so that
# instance and net names equal the routed database's.
if {[file extension $::env(ECO_NETLIST)] eq ".odb"} {
    read_db $::env(ECO_NETLIST)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(ECO_NETLIST)
    link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $::env(ECO_NETLIST_JSON) w]
puts $out "\{\"ports\": \{"
set items {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    lappend items "[quote [$bterm getName]]: \[[quote [$bterm getIoType]], [quote $net_name]\]"
}
puts $out [join $items ",\n"]
puts $out "\}, \"instances\": \{"
set items {}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set mterm [$iterm getMTerm]
        lappend pins "[quote [$mterm getName]]: \[[quote [$mterm getIoType]], [quote [$net getName]]\]"
    }
    lappend items "[quote [$inst getName]]: \{\"master\": [quote [[$inst getMaster] getName]], \"pins\": \{[join $pins ", "]\}\}"
}
puts $out [join $items ",\n"]
puts $out "\}\}"
close $out
puts "eco netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
