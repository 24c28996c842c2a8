# Clock arrival and clock buffer procedures of the top's tree

# Arrival of a clock at a pin and corner in ps, midway between early and late
# The vertex's paths are read as they stand, so the property query first
# brings arrivals up to date after an edit.
proc clock_arrival_at {pin clock corner} {
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# The middle of a partition view's shortest and longest clock path, in ps
proc partition_insertion {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *rme_part* [file tail $lib]]} {
      continue
    }
    set source [open $lib]
    set text [read $source]
    close $source
    set paths {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
      if {[regexp $pattern $text -> value]} {
        lappend paths $value
      }
    }
    if {[llength $paths] == 2} {
      return [list [lindex $paths 0] [lindex $paths 1] [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]]
    }
  }
  utl::error FLW 912 "No clock tree paths in the partition's $corner view"
}

# Mean arrival at the registers, at the corner that the edits aim at.
# Parasitics are estimated again only after an edit of the clock nets.
proc clock_mean {clock} {
  return [mean_clock_arrival $clock $::clock_corner]
}

# A clock buffer at a point, on a new net named after it
# A net may not share its name with an instance in a Verilog netlist.
proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock buffers left without loads
# A leaf fed from further up can leave its old branch buffers clocking
# nothing, so we sweep until none is left.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "Removing [$inst getName], which clocks nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
      }
    }
  }
}

# Cells over a partition, moved to the nearest place where rows exist
# The column's east edge, the spine over the partitions and the east end
# have rows, the partitions and the channels between them have none. The
# legalizer finds the site from there.
proc move_off_partitions {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rme_part"} {
      lappend partitions [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $partitions { $box xMin }]]
  set east [tcl::mathfunc::max {*}[lmap box $partitions { $box xMax }]]
  set north [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
  set margin [ord::microns_to_dbu 10.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $west - $margin || $x > $east || $y > $north} {
      continue
    }
    set moves [list [list [expr {$north - $y}] $x [expr {$north + [$box getDY]}]] \
      [list [expr {$x - $west + $margin}] [expr {$west - $margin - [$box getDX]}] $y] \
      [list [expr {$east - $x}] [expr {$east + [$box getDX]}] $y]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  return $moved
}

# Bridge registers: the clock pins of the registers at either end of a timed
# path from clk to cfg_clk or back
proc bridge_register_pins {} {
  set bridge {}
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 10 -unique_paths_to_endpoint] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [$pin instance]
        if {[string match *DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
          foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            dict set bridge [get_full_name $clock_pin] $clock_pin
          }
        }
      }
    }
  }
  return [dict values $bridge]
}

# Mean arrival of cfg_clk's bridge registers less that of clk's, in ps
proc bridge_offset {pins corner} {
  set sums {clk 0.0 cfg_clk 0.0}
  set counts {clk 0 cfg_clk 0}
  foreach pin $pins {
    foreach clock {clk cfg_clk} {
      set arrival [clock_arrival_at $pin $clock $corner]
      if {$arrival ne ""} {
        dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
        dict incr counts $clock
      }
    }
  }
  if {![dict get $counts clk] || ![dict get $counts cfg_clk]} {
    utl::error FLW 913 "No bridge registers between clk and cfg_clk"
  }
  return [expr {[dict get $sums cfg_clk] / [dict get $counts cfg_clk] \
    - [dict get $sums clk] / [dict get $counts clk]}]
}

# Pins once each, in name order
# A sort of the pin handles themselves goes by their addresses, which change
# from run to run, and the branch steps then took their leaves in another
# order each time: a clean rebuild of T13's placement balanced other leaves.
proc unique_pins {pins} {
  set keyed [lmap pin $pins { list [get_full_name $pin] $pin }]
  return [lmap entry [lsort -unique -index 0 $keyed] { lindex $entry 1 }]
}
