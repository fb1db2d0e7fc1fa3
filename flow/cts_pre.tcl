set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree routes on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops that they exchange data with. Each pin on a net that
# also clocks a large register tree is taken off here and joined to that tree
# once it is built. The fill and lookup clocks of the buffer macros clock few
# flops or none, and keep their pins on the tree builder's macro tree.
set least_flops 100
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set flops 0
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver $load }
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} { incr flops }
        }
        if {$flops < $least_flops || $driver eq ""} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$driver getInst] getName] [[$driver getMTerm] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
