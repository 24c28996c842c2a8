# Macro clocks on the register tree, wide gated leaves split, port budgets against the built tree, then the repair that the tree step skipped

set block [ord::get_db_block]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock net lies behind a clock gate, traced up through buffers
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 0
}

# The nearest point of a row for a cell, which detailed placement then legalizes
proc nearest_row_point {block master x y} {
  set location ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - [$master getWidth])}]
    set row_y [$row_box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$location eq "" || $distance < $closest} {
      set location [list $row_x $row_y]
      set closest $distance
    }
  }
  return $location
}

# Sinks in parts of at most a given half perimeter, halved along the longer side
proc split_sinks {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Whether a clock pin is a register's
proc register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* [$master getName]] || \
    [string match SDF* [$master getName]])}]
}

# Whether a cell drives nothing, as the tree builder's balancing loads
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Leaf buffers
# A leaf drives register clock pins and nothing else, balancing loads aside.
# It belongs to the free register tree unless a clock gate stands above it.
set leaves {}
set gated_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {[register_clock $iterm]} {
      incr registers
    } elseif {![dummy_load [$iterm getInst]]} {
      incr others
    }
  }
  if {$registers == 0 || $others > 0} {
    continue
  }
  if {[behind_gate [[$inst findITerm A] getNet]]} {
    lappend gated_leaves $inst
  } else {
    lappend leaves $inst
  }
}
# PRE_CTS_TCL lists the macro clock pins that it took off; a flow without it has none.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
}
if {[llength $::macro_clock_pins] && ![llength $leaves]} {
  utl::error FLW 907 "No leaf buffer of the register tree to hang the macro clocks on"
}

# One buffer a macro clock pin, beside it
# It is a twin of the nearest leaf buffer and shares that leaf's input, so
# the macro is clocked at the level of the registers around it.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_centre [$pin getBBox]] pin_x pin_y

  set nearest ""
  foreach leaf $leaves {
    lassign [box_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set base [string map {[ _ ] ""} ${inst_name}_$pin_name]
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${base}_buffer]
  set net [odb::dbNet_create $block $base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  $buffer setLocation {*}[nearest_row_point $block [$buffer getMaster] $pin_x $pin_y]
  $buffer setPlacementStatus PLACED
  puts "Clock $inst_name/$pin_name from [$buffer getName] beside leaf [$nearest getName]"
}

# Wide leaves of the gated branches, split
# The tree builder ends a node word's gated branch in four leaves, whose
# flops lie up to 60 um apart. Once routed, the far flops of the widest saw
# 62 ps of clock slew at the typical corner, over the 60 ps allowed. We halve
# such a leaf along its longer side until no part spans more than
# CTS_LEAF_SPAN um, and drive each new part from a twin of the leaf beside
# it, fed from the leaf's input. Balancing loads stay on the leaf.
set span_limit [expr {round($::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set split_leaves 0
set twins 0
foreach leaf $gated_leaves {
  set output [$leaf findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[register_clock $iterm]} {
      lappend sinks [list $iterm {*}[box_centre [$iterm getBBox]]]
    }
  }
  set parts [split_sinks $sinks $span_limit]
  if {[llength $parts] == 1} {
    continue
  }
  incr split_leaves

  set base [string map {\\ "" [ _ ] ""} [$leaf getName]]
  set part_index 0
  foreach part $parts {
    if {$part_index == 0} {
      set buffer $leaf
    } else {
      set buffer [odb::dbInst_create $block [$leaf getMaster] ${base}_part$part_index]
      set part_net [odb::dbNet_create $block ${base}_part${part_index}_net]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
      [$buffer findITerm Y] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr twins
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    $buffer setLocation {*}[nearest_row_point $block [$buffer getMaster] $x $y]
    $buffer setPlacementStatus PLACED
    incr part_index
  }
}
puts "Split $split_leaves of [llength $gated_leaves] gated leaves with $twins twin buffers"
global_connect
detailed_placement

# Constraints again
# The constraints measure the mean clock arrival once the tree is built, so
# we read them again here. ORFS has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# The platform bars every *xp* cell, the delay cells among them. We free the
# delay cells for this repair alone, since the SRAM inputs want 50 ps of hold
# and a BUFx2 gives about ten at the fast corner.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper

# A second hold pass with no margin
# rst_n feeds a register that misses hold and an SRAM write enable that lies
# just inside the margin with little setup to spare. The first pass puts one
# buffer in front of both, finds that it breaks the SRAM's setup and drops
# it. With no margin the SRAM input is no longer a miss, and the buffer goes
# in front of the register alone.
repair_timing -hold -hold_margin 0
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
