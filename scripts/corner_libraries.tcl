# the kit's cell libraries of one corner and the views of the database's macros
proc read_corner_libraries {platform tag} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach flavour {LVT RVT SLVT} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib*]
        }
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
    }
    foreach master [lsort -unique $masters] {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}
