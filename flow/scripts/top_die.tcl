# rme_top die and core from the partition's abstract and the west column
set db [ord::get_db]
set partition [$db findMaster rme_part]
set sram [$db findMaster fakeram7_256x34]
set regfile [$db findMaster fakeregfile_128x64]
if { $partition == "NULL" || $sram == "NULL" || $regfile == "NULL" } {
  error "rme_part, fakeram7_256x34 or fakeregfile_128x64 has no LEF"
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

set site_width 0.054
set row_height 0.270
set part_width [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]

# West column
# The port strip, then two macro columns with their pins facing west, each
# behind a lane for the logic at its pins. The western one holds the action
# SRAM and two counter files, the eastern one the other two.
set column_width [expr { $::env(TOP_PORT_STRIP) + 2 * $::env(TOP_PIN_LANE) \
  + max($sram_width, $regfile_width) + $regfile_width + $::env(MACRO_ROWS_HALO_X) }]
set column_width [snap_up $column_width 0.432]

# Partition pitch
# Partition origins sit on a 0.432 um grid, common to the sites and to the M5
# tracks, so that the partitions' north pins land on the top's tracks.
set part_pitch [snap_up [expr { $part_width + $::env(TOP_CHANNEL_WIDTH) }] 0.432]

# Core
# The chip gives the block a die of about 2.5 to 1. A partition narrower than
# the estimate leaves the difference as more slack at the east end.
set margin 1.08
set core_height [snap_up [expr { $part_height + $::env(TOP_SPINE_HEIGHT) }] $row_height]
set core_width [expr { $column_width + $::env(TOP_CHANNEL_WIDTH) + 3 * $part_pitch + $part_width \
  + $::env(TOP_EAST_SLACK) }]
set core_width [expr { max($core_width, \
  $::env(TOP_ASPECT_RATIO) * ($core_height + 2 * $margin) - 2 * $margin) }]
set core_width [snap_up $core_width $site_width]

# Narrowed revision
# The east neighbour takes a strip of the base die's width along the east
# edge, and the height stays. What the partitions and channels need must
# still fit.
if { [info exists ::env(TOP_NARROW_STRIP)] && $::env(TOP_NARROW_STRIP) ne "" } {
  set needed [expr { $column_width + $::env(TOP_CHANNEL_WIDTH) + 3 * $part_pitch + $part_width }]
  set base_width $::env(TOP_BASE_DIE_WIDTH)
  set narrow_width [expr { $base_width - $::env(TOP_NARROW_STRIP) * $base_width }]
  set core_width [expr { floor(($narrow_width - 2 * $margin) / $site_width + 1e-9) * $site_width }]
  if { $core_width < $needed } {
    error [format "narrowed core of %.3f um is short of the %.3f um that partitions and channels need" \
      $core_width $needed]
  }
  puts [format "narrowed: strip %.3f um, %.3f um left east of P3" \
    [expr { $base_width - $core_width - 2 * $margin }] [expr { $core_width - $needed }]]
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(TOP_COLUMN_WIDTH) $column_width
set ::env(TOP_PART_PITCH) $part_pitch

puts [format "partition %.3f x %.3f um, column %.3f um, pitch %.3f um" \
  $part_width $part_height $column_width $part_pitch]
puts [format "die %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr { $die_width / $die_height }]]
