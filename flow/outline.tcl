# Block outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr { $::env(FDE_UTILIZATION) / 100.0 }]
set ratio $::env(FDE_ASPECT_RATIO)
set margin $::env(FDE_CORE_MARGIN)

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_target [expr { ($cell_area + $macro_area) / $utilization }]

# Solve for the height of a ratio:1 die whose core, inside the margin, has the target area
set half_b [expr { -(1.0 + $ratio) * $margin }]
set c [expr { 4.0 * $margin * $margin - $core_target }]
set die_height [expr { (-$half_b + sqrt($half_b * $half_b - $ratio * $c)) / $ratio }]

# Find the row and site size
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if { [set found [$lib findSite $::env(PLACE_SITE)]] != "NULL" } {
    set site $found
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# Snap the core height to whole rows, then give the core the width that holds the target
# area in whole sites. The aspect moves by a few thousandths.
set core_height [expr { round(($die_height - 2 * $margin) / $row_height) * $row_height }]
set core_width [expr { round($core_target / $core_height / $site_width) * $site_width }]
set die_height [expr { $core_height + 2 * $margin }]
set die_width [expr { $core_width + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# Report the outline
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: width %.3f um, height %.3f um, aspect %.3f" $die_width $die_height \
  [expr { $die_width / $die_height }]]
puts [format "outline: die_area_um2 %.1f, core_area_um2 %.1f, starting utilization %.2f%%" \
  [expr { $die_width * $die_height }] [expr { $core_width * $core_height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
