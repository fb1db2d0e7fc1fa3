# the flow's SPEF, every name of it matched in the database

# OpenSTA looks a SPEF name up one module instance at a time (u_apb, then
# u_config_sync below it) and, failing that, as a whole with every divider
# escaped. Release 1.1's ECO made the two FILL_ERROR synchroniser flops with
# flat names below a module instance that the database does not hold
# (u_apb/u_config_sync/u_fill_error_sync), so neither lookup finds them or
# their output nets. Such cells and nets carry escaped dividers while the
# file is read, and get their own names back afterwards.
proc names_without_module {} {
    set block [ord::get_db_block]
    set top [$block getTopModule]
    set found {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first / $name] < 0 || [string first "\\/" $name] >= 0} continue
        set module $top
        foreach step [lrange [split $name /] 0 end-1] {
            set child [$module findModInst $step]
            if {$child eq "NULL"} {
                lappend found $object $name
                break
            }
            set module [$child getMaster]
        }
    }
    return $found
}

proc rename_all {pairs} {
    foreach {object name} $pairs {
        if {![$object rename $name]} { error "cannot rename [$object getName] to $name" }
    }
}

# A SPEF name left unmatched, or a routed net left without parasitics, stops
# the script, because its wires would silently count as zero.
proc read_parasitics {spef} {
    set script [file rootname [file tail [info script]]]
    set restored [names_without_module]
    set escaped {}
    foreach {object name} $restored {
        lappend escaped $object [string map {/ \\/} $name]
    }
    rename_all $escaped
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} message]
    set text [sta::redirect_string_end]
    rename_all $restored
    if {$failed} {
        puts "$script: cannot read $spef: $message"
        exit 2
    }

    # every SPEF name
    set messages {}
    set unmatched {}
    foreach line [split $text \n] {
        if {![regexp {^\[(WARNING|ERROR) } $line]} {
            if {[string trim $line] ne ""} { puts $line }
            continue
        }
        lappend messages $line
        if {[regexp {(instance|net|pin) (\S+) not found} $line -> kind name]} {
            dict set unmatched "$kind $name" 1
        } else {
            dict set unmatched [string trim $line] 1
        }
    }
    if {[llength $messages]} {
        puts [join [lrange $messages 0 19] \n]
        puts "$script: [llength $messages] warnings reading $spef, not matched: [join [lrange [dict keys $unmatched] 0 9] {, }]"
        exit 2
    }

    # every routed net
    # An unannotated driver is accepted only on a net without a second pin,
    # which has no wire to extract (unused inputs, dummy clock loads).
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
            $report -> unannotated drivers partial loads]} {
        puts "$script: cannot read the parasitic annotation of $spef"
        exit 2
    }
    set block [ord::get_db_block]
    set missing {}
    set listed 0
    foreach line [split $drivers \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                lappend missing $name
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {$listed != $unannotated} {
        puts "$script: $unannotated unannotated drivers counted, $listed listed, reading $spef"
        exit 2
    }
    foreach line [split $loads \n] {
        if {[regexp {^ (\S+)$} $line -> name]} { lappend missing $name }
    }
    if {[llength $missing] || $partial} {
        puts "$script: [llength $missing] nets without parasitics after reading $spef, drivers: [join [lrange $missing 0 9] {, }]"
        exit 2
    }
}
