set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, every flop counted as the scan flop it becomes
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[regexp {^DFF[HL]QN?x\d+_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        set master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core at the target utilization and aspect ratio, rounded up to whole rows and sites
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($height * $::env(CORE_ASPECT) / $site_width) * $site_width}]

# The margin is a whole number of rows and of M4 and M5 tracks (2.16 um), so
# that macros flush with the core edge also sit on the pin track grid.
set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: %d flops as SDFHx1, cells %.1f um2, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%.1f um2) at %.1f%%, die %s" \
    $width $height [expr {$width * $height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $::env(DIE_AREA)]
