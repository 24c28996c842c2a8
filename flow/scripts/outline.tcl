# Core outline from the synthesized area at a fixed height, inside a margin

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cell and macro area
# The scan swap right after the floorplan turns every DFFHQN into its SDFH
# twin, so we count the twin's area already.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Outline on the row and site grid
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {ceil($::env(CORE_HEIGHT) / $row_height - 1e-6) * $row_height}]
if {[info exists ::env(CORE_WIDTH)]} {
  set width $::env(CORE_WIDTH)
  set pairs [expr {$width / (2 * $site_width)}]
  if {abs($pairs - round($pairs)) > 1e-6} {
    utl::error FLW 920 "Core width $width um is not a whole number of site pairs"
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
  if {$percent > $::env(CORE_UTIL_MAX)} {
    utl::error FLW 921 [format "Core %.3f um wide is %.1f%% full, over %s%%" \
      $width $percent $::env(CORE_UTIL_MAX)]
  }
  set percent [format %.1f $percent]
} else {
  set utilization [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
  set width [expr {($cell_area + $macro_area) / $utilization / $height}]
  set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
  set percent $::env(CORE_UTIL_TARGET)
}

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros at %s%%" \
  $width $height $cell_area $macro_area $percent]
