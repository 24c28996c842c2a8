# Pin table of a level: name, edge, layer, centre and size in um

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(OUT) w]
puts $out "# pin\tedge\tlayer\tx\ty\twidth\theight"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "[$bterm getName] has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$edge eq "inside"} {
    error "[$bterm getName] is not on the die's edge"
  }
  puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$bterm getName] $edge [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
close $out
puts "Wrote $::env(OUT)"
