# Core outline from the synthesized scan netlist

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc master_area {master} {
  upvar micron micron
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [expr {double([$site getHeight]) / $micron}]
set column [expr {double([$site getWidth]) / $micron}]

# Core edges on a step of eight rows (2.16 um), which is also 45 M4 pitches.
# A fakeram's M4 pins then lie on the M4 tracks when the macro is flush with
# a core edge. Half a pitch off, as at four rows, the detailed router could
# not reach some of them (DRT-0255).
set step [expr {8 * $row}]

set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set height [expr {round(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $step) * $step}]
set width [expr {round($core_area / $height / $column) * $column}]

# One step of margin above and below, and as much again in proportion at the
# sides, so that the die keeps the core's aspect ratio.
set margin_y $step
set margin_x [expr {round($margin_y * $::env(FLOORPLAN_ASPECT) / $column) * $column}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

utl::info FLW 900 [format "Outline: cells %.1f um2 + macros %.1f, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
