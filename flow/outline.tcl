# ----------------------------------------------------------------
# outline.tcl : die and core size from the netlist's area
# ----------------------------------------------------------------
source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Cell and macro area, with flip-flops counted as their scan twins
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName]]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the starting utilization and aspect, on the site grid
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area  [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set width      [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
set height     [expr {$width * $::env(FLOORPLAN_ASPECT)}]
set width      [expr {ceil($width / $site_width) * $site_width}]
set height     [expr {ceil($height / $row_height) * $row_height}]
set margin     $::env(FLOORPLAN_MARGIN)

set computed_core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set computed_die  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um at %.0f%%, die %s" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $computed_die]

# A frozen outline wins over the computed one
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    puts "outline: frozen at die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
    set ::env(DIE_AREA)  $computed_die
    set ::env(CORE_AREA) $computed_core
}
