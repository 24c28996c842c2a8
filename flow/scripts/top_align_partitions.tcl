# Partition origins on the top's M5 tracks

# The partitions' north pins on M5 sit on their own tracks, which meet the
# top's only where a partition's origin is a multiple of 0.432 um from the
# die's. A partition off that grid has no access point on its M5 pins
# (DRT-0073), so we move it east onto the grid. The rows keep at least
# 1.9 um from it, and its M6 pins stay under the M7 straps' vias.
set block [ord::get_db_block]
set grid [ord::microns_to_dbu 0.432]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rme_part"} {
    continue
  }
  lassign [$inst getLocation] x y
  set aligned [expr {(($x + $grid - 1) / $grid) * $grid}]
  if {$aligned != $x} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $aligned $y
    $inst setPlacementStatus $status
    utl::warn FLW 910 [format "Moved %s by %.3f um onto the M5 track grid" [$inst getName] \
      [ord::dbu_to_microns [expr {$aligned - $x}]]]
  }
}

# Hold delay cells
# The repair after global routing adds more of them, which keep a free site
# on each side as after the tree.
set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells $::env(HOLD_DELAY_CELLS)] { get_name $cell }]] \
  -left 1 -right 1
