read_db $::env(BROKEN_INPUT)
set block [ord::get_db_block]

# the SI of chain 3's tenth flop reads the scan enable
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
set net [[$buffer findITerm Y] getNet]
for {set index 0} {$index < 10} {incr index} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
    }
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] connect [$block findNet scan_enable]
puts "broken chain: [$flop getName] SI on scan_enable"
write_db $::env(BROKEN_OUTPUT)
