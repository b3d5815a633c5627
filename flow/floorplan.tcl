# Outline from the netlist

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at 53% with the west edge twice the north edge
set utilization 0.53
set aspect_ratio 2.0
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]

# Keep the frozen outline where one is set. The netlist's area then only has
# to stay within half a point of the utilization target.
if {[info exists ::env(AON_CORE_SIZE_UM)] && $::env(AON_CORE_SIZE_UM) ne ""} {
  lassign $::env(AON_CORE_SIZE_UM) core_width core_height
  set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($frozen_utilization - $utilization) > 0.005} {
    error [format "Outline: the netlist fills %.2f%% of the frozen core, not %.0f%%" \
      [expr {100.0 * $frozen_utilization}] [expr {100.0 * $utilization}]]
  }
}

# Keep a margin of 2.16 um, a whole number of rows and of M4 tracks
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the outline
puts [format "Outline: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "Outline: utilization %.2f%%, aspect ratio %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_height / $core_width}]]
