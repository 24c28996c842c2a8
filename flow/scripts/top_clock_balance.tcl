# Branch buffers, partition trunk and cfg_clk root delay

# Every figure is taken at the slow corner from placement parasitics. The
# constraints must be read with clock_tree_built set before this runs.
source flow/scripts/top_clock_procs.tcl
set block [ord::get_db_block]
set ::clock_corner slow


# Branch buffers back onto their branches
# The tree builder's branch points fall over the partitions, where no cell
# can stand, and legalizing took one of them 120 um off its branch to the
# column's south end (run T4). Each buffer of the register tree moves to the
# median of its driver and loads, which is the shortest star between them,
# root first, and is legalized afterwards.
proc relocate_clock_buffers {net depth} {
  if {$depth > 20} {
    return 0
  }
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set points [list [net_driver_point $net]]
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend points [iterm_centre $load]
      }
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    lassign [iterm_centre $output] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 20.0} {
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      puts [format "Moved %s from %.1f %.1f to %.1f %.1f" [$inst getName] $old_x $old_y $x $y]
      incr moved
    }
    incr moved [relocate_clock_buffers [$output getNet] [expr {$depth + 1}]]
  }
  return $moved
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_centre $iterm]
    }
  }
  foreach port [$net getBTerms] {
    return [iterm_centre [lindex [$port getBPins] 0]]
  }
}

set moved [relocate_clock_buffers [[$block findBTerm clk] getNet] 0]

# Long clock wires get their buffers only now. Placed by the tree step, they
# fell over P0, where the legalizer could not find a site (run T6).
repair_clock_nets
puts "Moved [move_off_partitions] cells off the partitions"
detailed_placement
estimate_parasitics -placement
puts "Moved $moved clock buffers onto their branches"
source flow/scripts/top_clock_split.tcl
detailed_placement
estimate_parasitics -placement
# The register tree's branches are equalized where TOP_EQUALIZE is 1 (the
# narrowed revision; see top_clock_equalize.tcl and rme_top.mk).
if {[info exists ::env(TOP_EQUALIZE)] && $::env(TOP_EQUALIZE)} {
  source flow/scripts/top_clock_equalize.tcl
}

# Partition trunk
# The partition pins are fed from the clk pin by a trunk of our own: a root
# buffer under the pin, a branch buffer between each pair of partitions and
# a last buffer over each partition's clock pin. The last buffer is sized so
# that the pin sees the clk mean less the partition's own insertion delay.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [iterm_centre [lindex [$clock_port getBPins] 0]] pin_x pin_y
set core [$block getCoreArea]
set core_y1 [ord::dbu_to_microns [$core yMax]]
# The pin's driver is weak, so a strong buffer under the pin takes over the
# pin's net before it fans out to the register tree and the trunk.
set pin_buffer [add_clock_buffer clk_pin_buffer BUFx24_ASAP7_75t_L $clock_net $pin_x [expr {$core_y1 - 0.5}]]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $pin_buffer} {
    $iterm connect [[$pin_buffer findITerm Y] getNet]
  }
}
set clock_net [[$pin_buffer findITerm Y] getNet]
set root [add_clock_buffer clk_partition_root BUFx24_ASAP7_75t_L $clock_net $pin_x [expr {$core_y1 - 1.0}]]

set partition_pins {}
foreach entry [lsort -index 0 $::partition_clock_pins] {
  lassign $entry inst_name pin_name
  lappend partition_pins [[$block findInst $inst_name] findITerm $pin_name]
}
set part_y1 [ord::dbu_to_microns [[[[lindex $partition_pins 0] getInst] getBBox] yMax]]
set trunk_net [[$root findITerm Y] getNet]
set last_buffers {}
foreach pair {{0 1} {2 3}} side {west east} {
  lassign [iterm_centre [lindex $partition_pins [lindex $pair 0]]] x0
  lassign [iterm_centre [lindex $partition_pins [lindex $pair 1]]] x1
  set branch [add_clock_buffer clk_partition_$side BUFx16f_ASAP7_75t_L $trunk_net \
    [expr {($x0 + $x1) / 2}] [expr {$part_y1 + 2.0}]]
  foreach index $pair {
    set pin [lindex $partition_pins $index]
    lassign [iterm_centre $pin] x
    set last [add_clock_buffer clk_partition_$index BUFx4_ASAP7_75t_L [[$branch findITerm Y] getNet] \
      $x [expr {$part_y1 + 1.0}]]
    $pin connect [[$last findITerm Y] getNet]
    lappend last_buffers $last
  }
}

estimate_parasitics -placement
foreach stage [concat $root [lmap pin $partition_pins { net_driver [$pin getNet] }]] {
  set output [sta_pin [$stage findITerm Y]]
  puts [format "Trunk stage %s %s: %.1f ps" [$stage getName] [[$stage getMaster] getName] \
    [get_property $output arrival_max_rise]]
}
# Last buffers' sizes against the partitions' target, and their offsets
proc partition_offsets {pins insertion} {
  set target [expr {[clock_mean clk] - $insertion}]
  return [lmap pin $pins { expr {[clock_arrival_at [sta_pin $pin] clk $::clock_corner] - $target} }]
}
proc size_last_buffers {last_buffers pins insertion candidates} {
  foreach last $last_buffers pin $pins {
    set sta_pin [sta_pin $pin]
    set best ""
    foreach candidate $candidates {
      $last swapMaster [[ord::get_db] findMaster $candidate]
      set target [expr {[clock_mean clk] - $insertion}]
      set error [expr {[clock_arrival_at $sta_pin clk $::clock_corner] - $target}]
      if {$best eq "" || abs($error) < abs($best_error)} {
        set best $candidate
        set best_error $error
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    puts [format "Partition clock %s/%s: %s, %+.1f ps from the target of %.1f ps" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $best $best_error $target]
  }
}
# The partition pins are aimed TOP_PARTITION_CLOCK_LEAD earlier still,
# since the copies' flops came out late once routed.
lassign [partition_insertion $::clock_corner] shortest longest insertion
set insertion [expr {$insertion + $::env(TOP_PARTITION_CLOCK_LEAD)}]
set candidates {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
size_last_buffers $last_buffers $partition_pins $insertion $candidates

# Register tree root delay
# Where even the strongest last buffer leaves the partitions late, BUFx4
# stages between the pin and the register tree's root delay every top
# register alike. Stages are added until no partition is late, and the
# early ones then take back what the 20 ps steps overshot. Stopped at the first partition on time, the
# narrowed top of run TN1 left the east pair 11 ps early and the west pair
# 5 ps late at placement, and its copies came out 30 to 43 ps early once
# routed.
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend register_loads $iterm
  }
}
set stages 0
set chain_net $clock_net
while {[tcl::mathfunc::max {*}[partition_offsets $partition_pins $insertion]] > 3.0 && $stages < 8} {
  set stage [add_clock_buffer clk_register_delay_$stages BUFx4_ASAP7_75t_L $chain_net \
    [expr {$pin_x + 1.0}] [expr {$core_y1 - 2.0 - 0.27 * $stages}]]
  set chain_net [[$stage findITerm Y] getNet]
  foreach iterm $register_loads {
    $iterm connect $chain_net
  }
  estimate_parasitics -placement
  incr stages
}
puts [format "Register tree: %d delay stages, partitions %s ps from their target before sizing" $stages \
  [join [lmap offset [partition_offsets $partition_pins $insertion] { format %+.1f $offset }] " "]]
# Each copy then takes its own delay: up to four BUFx2 stages in front of its
# last buffer, and the last buffer's size, chosen together. The pairs share
# a branch buffer, so a choice moves the twin by up to 14 ps, and the choice
# is made twice over all four. Two stages were the most once; run again
# after the port register branches, the base copies then stayed 8 and 23 ps
# early at the end of that choice (scratch run C2, stopped there).
set ::partition_stage_names {delay delay_more delay_2 delay_3}
proc set_partition_stages {last count} {
  set block [ord::get_db_block]
  set input [$last findITerm A]
  foreach name [lreverse $::partition_stage_names] {
    set stage [$block findInst [$last getName]_$name]
    if {$stage eq "NULL"} {
      continue
    }
    set stage_net [[$stage findITerm Y] getNet]
    $input connect [[$stage findITerm A] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
  lassign [iterm_centre $input] x y
  foreach name [lrange $::partition_stage_names 0 [expr {$count - 1}]] {
    set stage [add_clock_buffer [$last getName]_$name BUFx2_ASAP7_75t_L [$input getNet] $x [expr {$y + 0.27}]]
    $input connect [[$stage findITerm Y] getNet]
  }
  estimate_parasitics -placement
}
# The port register branches (flow/scripts/top_clock_ports.tcl) move the
# register tree's mean after this, so the post-CTS hook runs the choice
# again once they are in: in run S1 they had left the copies 29 to 32 ps
# before the mean at the end of the tree step.
proc balance_partition_copies {last_buffers partition_pins insertion candidates} {
  foreach pass {0 1} {
    foreach last $last_buffers pin $partition_pins {
      set best ""
      for {set count 0} {$count <= [llength $::partition_stage_names]} {incr count} {
        set_partition_stages $last $count
        foreach candidate $candidates {
          $last swapMaster [[ord::get_db] findMaster $candidate]
          set error [lindex [partition_offsets [list $pin] $insertion] 0]
          if {$best eq "" || abs($error) < abs([lindex $best 2])} {
            set best [list $count $candidate $error]
          }
        }
      }
      lassign $best count candidate
      set_partition_stages $last $count
      $last swapMaster [[ord::get_db] findMaster $candidate]
    }
  }
  foreach last $last_buffers pin $partition_pins {
    set stages 0
    foreach name $::partition_stage_names {
      if {[[ord::get_db_block] findInst [$last getName]_$name] ne "NULL"} {
        incr stages
      }
    }
    puts [format "Partition clock %s: %s after %d delay stages, %+.1f ps from its target" \
      [[$pin getInst] getName] [[$last getMaster] getName] $stages \
      [lindex [partition_offsets [list $pin] $insertion] 0]]
  }
}
set ::partition_copy_balance [list $last_buffers $partition_pins $insertion $candidates]
balance_partition_copies {*}$::partition_copy_balance

# SRAM clock trunk
# The action SRAM and the counter files are clocked ahead of the registers,
# so that their reads launch early for the counters' add-and-forward path
# and their inputs get more hold time. Fed from above a leaf of the register
# tree, they came out 50 to 100 ps after the mean, behind the long branch
# nets over the column (run T5). They get a trunk of their own from the pin
# buffer, ahead of the register tree's delay stages: a driver beside the
# pin, delay stages in the column until the macros reach their target, and
# a buffer beside each macro, sized to it. The spine at the pin is crowded,
# so only the driver stands there.
set sram_target [expr {[clock_mean clk] - $::env(TOP_SRAM_CLOCK_LEAD)}]
set sram_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
set sram_xs {}
set sram_ys {}
dict for {inst_name iterms} $sram_pins {
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    lappend sram_xs $x
    lappend sram_ys $y
  }
}
set sram_x [expr {[tcl::mathop::+ {*}$sram_xs] / [llength $sram_xs]}]
set sram_y [expr {[tcl::mathop::+ {*}$sram_ys] / [llength $sram_ys]}]
set sram_trunk [add_clock_buffer clk_sram_trunk BUFx16f_ASAP7_75t_L $clock_net \
  [expr {$pin_x - 1.0}] [expr {$core_y1 - 1.5}]]
# The driver's net runs west along the spine and down the column. Left
# whole, it reached the first delay stage at 331 ps of slew at SS once
# routed (clk_sram_delay_0/A in run TN5, limit 320), so a net longer than
# TOP_MAX_WIRE_LENGTH gets a repeater halfway along it, in the spine where
# the halfway point falls west of the pin, else above the column.
set sram_feed [[$sram_trunk findITerm Y] getNet]
set trunk_dx [expr {abs($pin_x - 1.0 - $sram_x)}]
set trunk_dy [expr {abs($core_y1 - 1.5 - $sram_y)}]
if {$trunk_dx + $trunk_dy > $::env(TOP_MAX_WIRE_LENGTH)} {
  set half [expr {($trunk_dx + $trunk_dy) / 2.0}]
  if {$half <= $trunk_dx} {
    set repeater_x [expr {$pin_x - 1.0 + ($sram_x < $pin_x ? -$half : $half)}]
  } else {
    set repeater_x $sram_x
  }
  set repeater [add_clock_buffer clk_sram_repeater BUFx16f_ASAP7_75t_L $sram_feed \
    $repeater_x [expr {$core_y1 - 1.5}]]
  set sram_feed [[$repeater findITerm Y] getNet]
  puts [format "SRAM trunk: %.1f um long, repeater at %.1f um" [expr {$trunk_dx + $trunk_dy}] $repeater_x]
}
set sram_root [add_clock_buffer clk_sram_root BUFx16f_ASAP7_75t_L $sram_feed \
  $sram_x $sram_y]
set sram_last {}
dict for {inst_name iterms} $sram_pins {
  set xs [lmap iterm $iterms { lindex [iterm_centre $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [iterm_centre $iterm] 1 }]
  set name [string map {. _ [ _ ] ""} $inst_name]_clock_buffer
  set last [add_clock_buffer $name BUFx8_ASAP7_75t_L [[$sram_root findITerm Y] getNet] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach iterm $iterms {
    $iterm connect [[$last findITerm Y] getNet]
  }
  lappend sram_last $last [lindex $iterms 0]
}
estimate_parasitics -placement

proc sram_lateness {last_buffers target} {
  set late {}
  foreach {last iterm} $last_buffers {
    lappend late [expr {[clock_arrival_at [sta_pin $iterm] clk $::clock_corner] - $target}]
  }
  return $late
}
set stages 0
set chain $sram_feed
while {[tcl::mathfunc::min {*}[sram_lateness $sram_last $sram_target]] < -15.0 && $stages < 12} {
  set stage [add_clock_buffer clk_sram_delay_$stages BUFx4_ASAP7_75t_L $chain \
    $sram_x [expr {$sram_y + 0.27 * ($stages + 1)}]]
  set chain [[$stage findITerm Y] getNet]
  [$sram_root findITerm A] connect $chain
  estimate_parasitics -placement
  incr stages
}
foreach {last iterm} $sram_last {
  set best ""
  foreach candidate $candidates {
    $last swapMaster [[ord::get_db] findMaster $candidate]
    set error [expr {[clock_arrival_at [sta_pin $iterm] clk $::clock_corner] - $sram_target}]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $candidate
      set best_error $error
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best]
  puts [format "SRAM clock %s: %s, %+.1f ps from the target of %.1f ps" \
    [[$iterm getInst] getName] $best $best_error $sram_target]
}
puts [format "SRAM trunk: %d delay stages" $stages]

# cfg_clk root delay
# cfg_clk has a small tree over the AXI slave and would arrive well before
# clk at the bridge. BUFx2 stages right after the pin bring the bridge
# registers of cfg_clk to those of clk; buffers scale across corners as the
# clk tree does. Balanced on each clock's mean instead, the cfg_clk bridge
# registers came out 37 ps late at SS once routed (run T5).
set bridge_pins [bridge_register_pins]
set config_net [[$block findBTerm cfg_clk] getNet]
set loads {}
foreach iterm [$config_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
lassign [iterm_centre [lindex [[$block findBTerm cfg_clk] getBPins] 0]] config_x
set stages 0
set chain_net $config_net
set offset [bridge_offset $bridge_pins $::clock_corner]
while {$offset < 0.0 && $stages < 24} {
  set stage [add_clock_buffer cfg_clk_delay_$stages BUFx2_ASAP7_75t_L $chain_net \
    [expr {$config_x - 1.0}] [expr {$core_y1 - 2.0 - 0.27 * $stages}]]
  set previous $chain_net
  set chain_net [[$stage findITerm Y] getNet]
  foreach iterm $loads {
    $iterm connect $chain_net
  }
  estimate_parasitics -placement
  set next [bridge_offset $bridge_pins $::clock_corner]
  if {abs($next) > abs($offset)} {
    foreach iterm $loads {
      $iterm connect $previous
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $chain_net
    set chain_net $previous
    estimate_parasitics -placement
    break
  }
  set offset $next
  incr stages
}
puts [format "cfg_clk: %d delay stages, bridge registers %+.1f ps from clk's, %d pins" $stages \
  [bridge_offset $bridge_pins $::clock_corner] [llength $bridge_pins]]

remove_idle_clock_buffers
global_connect
