# Instances of the top module whose names hold an escaped character (tree
# buffers named after a net such as u_filter/g_entry[0].entry_clk), and
# instances that share a name with a net (the scan tie cells), lose their
# names on the way through a Verilog netlist and a VCD. They are renamed in
# the session, identically wherever a netlist is written or activity is read.
set block [ord::get_db_block]
set top [$block getTopModule]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getModule] eq $top && [string first "\\" $name] >= 0} {
        $inst rename [regsub -all {\\.} $name _]
    } elseif {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
    }
}
