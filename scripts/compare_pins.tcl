# Top pins of two revisions: kept pins in place, east pins in order on the new edge

# A DEF is read for its outline and pins alone, so that no cell LEF is needed.
proc pins_only_def {path} {
  set in [open $path]
  set out [file tempfile copy .def]
  set in_pins 0
  while {[gets $in line] >= 0} {
    set word [lindex [string trim $line] 0]
    if {$word eq "PINS"} {
      set in_pins 1
    }
    if {$in_pins || $word in {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS DIEAREA}} {
      puts $out $line
    }
    if {$in_pins && [string trim $line] eq "END PINS"} {
      set in_pins 0
    }
  }
  puts $out "END DESIGN"
  close $in
  close $out
  return $copy
}

proc read_layout {path} {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  if {[string match *.def $path]} {
    if {![info exists ::env(TECH_LEF)]} {
      puts "ERROR: TECH_LEF is not set for $path"
      exit 2
    }
    odb::read_lef $db $::env(TECH_LEF)
    set copy [pins_only_def $path]
    set chip [odb::read_def [$db getTech] $copy]
    file delete $copy
  } else {
    odb::read_db $db $path
    set chip [$db getChip]
  }
  if {$chip eq "NULL" || $chip eq ""} {
    puts "ERROR: no design in $path"
    exit 2
  }
  return [$chip getBlock]
}

# Signal pins by name, each as its edge, its shapes and its height
proc signal_pins {block} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    set edge inside
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {$edge eq "inside" && [$box xMin] == [$die xMin]} {
          set edge west
        } elseif {$edge eq "inside" && [$box yMax] == [$die yMax]} {
          set edge north
        } elseif {$edge eq "inside" && [$box yMin] == [$die yMin]} {
          set edge south
        }
      }
    }
    set shapes [lsort $shapes]
    set height 0
    if {[llength $shapes]} {
      set height [expr {([lindex $shapes 0 2] + [lindex $shapes 0 4]) / 2}]
    } else {
      set edge unplaced
    }
    dict set pins [$bterm getName] [list $edge $shapes $height]
  }
  return $pins
}

proc shape_text {shapes dbu} {
  set text {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend text [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [expr {double($x0) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  return [join $text ", "]
}

foreach name {BEFORE AFTER} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set base_block [read_layout $::env(BEFORE)]
set revised_block [read_layout $::env(AFTER)]
set dbu [$base_block getDbUnitsPerMicron]
set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS: $message"
}

if {[$revised_block getDbUnitsPerMicron] != $dbu} {
  miss "database units differ ($dbu and [$revised_block getDbUnitsPerMicron] a micron)"
}
set base_pins [signal_pins $base_block]
set revised_pins [signal_pins $revised_block]
if {[dict size $base_pins] == 0} {
  miss "$::env(BEFORE) has no signal pins"
}

# West, north and south pins
# Each must keep its layer, location and size exactly.
set kept 0
set east {}
dict for {name pin} $base_pins {
  lassign $pin edge shapes height
  if {$edge eq "east"} {
    lappend east [list $name $height]
    continue
  }
  incr kept
  if {![dict exists $revised_pins $name]} {
    miss "$edge pin $name is missing"
    continue
  }
  set revised_shapes [lindex [dict get $revised_pins $name] 1]
  if {$revised_shapes ne $shapes} {
    miss "$edge pin $name moved from [shape_text $shapes $dbu] to [shape_text $revised_shapes $dbu]"
  }
}

# East pins
# Each must lie on the new die's east boundary, in the base's order from south to north.
set revised_east_edge [[$revised_block getDieArea] xMax]
set previous ""
foreach entry [lsort -integer -index 1 $east] {
  set name [lindex $entry 0]
  if {![dict exists $revised_pins $name]} {
    miss "east pin $name is missing"
    continue
  }
  lassign [dict get $revised_pins $name] edge shapes height
  foreach shape $shapes {
    if {[lindex $shape 3] != $revised_east_edge} {
      miss [format "east pin %s is off the east boundary at %.3f um: %s" $name \
        [expr {double($revised_east_edge) / $dbu}] [shape_text [list $shape] $dbu]]
    }
  }
  if {$previous ne "" && $height <= $previous_height} {
    miss [format "east pin %s at %.3f um is not north of %s at %.3f um" $name \
      [expr {double($height) / $dbu}] $previous [expr {double($previous_height) / $dbu}]]
  }
  set previous $name
  set previous_height $height
}

# Pins that the base does not have
dict for {name pin} $revised_pins {
  if {![dict exists $base_pins $name]} {
    miss "[lindex $pin 0] pin $name is not in the base"
  }
}

set supplies 0
foreach bterm [$base_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
  }
}
puts "Supply pins not compared: $supplies"

if {$misses} {
  puts "PIN COMPARISON FAILED: [expr {$misses == 1 ? "1 miss" : "$misses misses"}]"
  exit 1
}
puts "PIN COMPARISON PASSED: $kept west, north and south pins in place, [llength $east] east pins in order"
