# Router margins beside the partitions out again (top_drt_margin.tcl)
foreach obstruction $::drt_margins {
  odb::dbObstruction_destroy $obstruction
}
puts "Router margins removed: [llength $::drt_margins]"
