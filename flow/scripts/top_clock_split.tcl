# Wide leaves of the top's tree, split
# Leaves reach across the spine, once the port register balance has hung
# registers of one branch on a leaf of their own: in run TN1 the leaf
# clkbuf_leaf_75_clk_regs (BUFx8) drove 16 flops over 52 um, and its far
# flops saw 73.2 ps of clock slew at the typical corner, over the 60 ps
# allowed (run T7: 61.6 ps). A leaf whose registers span more than
# TOP_LEAF_SPAN um, width and height together, is halved along the longer
# side of its widest part until every part fits, and each part after the
# first gets a twin of the leaf at its centre, fed from the leaf's input.
source flow/scripts/top_clock_procs.tcl
set block [ord::get_db_block]
set span_limit $::env(TOP_LEAF_SPAN)
if {![info exists ::leaf_split_round]} {
  set ::leaf_split_round 0
}
incr ::leaf_split_round

# Width and height of a group of sinks, each {iterm x y}
proc sink_extent {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc sink_span {sinks} {
  return [tcl::mathop::+ {*}[sink_extent $sinks]]
}

# The tree builder hangs dummy loads (inverters with their output open) on
# some leaves to balance them. They stay on the leaf and do not keep it
# whole: in run S6 the leaf clkbuf_leaf_82_clk_regs drove 12 flops over
# 56 um beside one, and its far flops saw 66.2 ps at the typical corner.
proc dummy_load {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc clocked_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* [$master getName]] || \
    [string match SDF* [$master getName]])}]
}

set split 0
set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [set net [$output getNet]] eq "NULL" \
      || [$net getSigType] ne "CLOCK" || [$input getNet] eq "NULL"} {
    continue
  }
  # A leaf drives register clock pins alone.
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || [dummy_load $iterm]} {
      continue
    }
    if {![clocked_register $iterm]} {
      set leaf 0
      break
    }
    lappend sinks [list $iterm {*}[iterm_centre $iterm]]
  }
  if {!$leaf || [llength $sinks] < 4} {
    continue
  }
  set span [sink_span $sinks]
  if {$span <= $span_limit} {
    continue
  }
  # Halve the widest part along its longer side until every part fits.
  set parts [list $sinks]
  while 1 {
    set widest ""
    set index 0
    foreach part $parts {
      if {[llength $part] >= 2 && [sink_span $part] > $span_limit \
          && ($widest eq "" || [sink_span $part] > [sink_span [lindex $parts $widest]])} {
        set widest $index
      }
      incr index
    }
    if {$widest eq ""} {
      break
    }
    set part [lindex $parts $widest]
    lassign [sink_extent $part] width height
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $part]
    set half [expr {[llength $sorted] / 2}]
    set parts [lreplace $parts $widest $widest [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  set count [llength $parts]
  set base [string map {\\ "" [ _ ] "" . _} [$inst getName]]
  set part_index 0
  foreach members $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members]}]
    if {$part_index == 0} {
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    } else {
      set twin [add_clock_buffer ${base}_split${::leaf_split_round}_$part_index [$master getName] [$input getNet] $x $y]
      foreach sink $members {
        [lindex $sink 0] connect [[$twin findITerm Y] getNet]
      }
      incr twins
    }
    incr part_index
  }
  puts [format "Split leaf %s: %d registers over %.1f um in %d parts" [$inst getName] \
    [llength $sinks] $span $count]
  incr split
}
puts "Split $split leaves of the top's tree with $twins twin buffers"
global_connect
