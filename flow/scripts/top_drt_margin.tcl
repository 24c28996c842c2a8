# Margins beside the partitions while the detailed router runs

# A via on the last track beside a partition puts its metal end within the
# spacing rule of the partition's blockage, and the router can keep such a
# via through every round: in run C12 a V2 on the M3 track 27 nm west of P0
# left its M2 end 13 nm from the blockage, from round 6 to round 20. So for
# the router's rounds only, the blockages of the horizontal layers (M2, M4,
# M6) reach 0.1 um further out at each partition's west and east sides, where
# those layers' wires end against them. top_drt_margin_remove.tcl takes the
# margins away before the database is written.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 0.1]
set ::drt_margins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rme_part" } {
    continue
  }
  set part [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL" } {
      continue
    }
    if { [$box xMin] != [$part xMin] || [$box xMax] != [$part xMax] || [$box yMin] != [$part yMin] } {
      continue
    }
    lappend ::drt_margins [odb::dbObstruction_create $block $layer \
      [expr { [$box xMin] - $margin }] [$box yMin] [$box xMin] [$box yMax]]
    lappend ::drt_margins [odb::dbObstruction_create $block $layer \
      [$box xMax] [$box yMin] [expr { [$box xMax] + $margin }] [$box yMax]]
  }
}
if { [llength $::drt_margins] != 4 * 3 * 2 } {
  error "expected margins on three layers at both sides of four partitions, made [llength $::drt_margins]"
}
puts "Router margins beside the partitions: [llength $::drt_margins]"
