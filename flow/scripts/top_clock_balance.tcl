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
detailed_placement
estimate_parasitics -placement
puts "Moved $moved clock buffers onto their branches"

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
lassign [partition_insertion $::clock_corner] shortest longest insertion
set candidates {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set target [expr {[clock_mean clk] - $insertion}]
foreach last $last_buffers pin $partition_pins {
  set sta_pin [sta_pin $pin]
  set best ""
  foreach candidate $candidates {
    $last swapMaster [[ord::get_db] findMaster $candidate]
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

# Register tree root delay
# Where even the strongest last buffer leaves the partitions late, BUFx4
# stages between the pin and the register tree's root delay every top
# register alike until the partitions' flops meet them.
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend register_loads $iterm
  }
}
proc partition_lateness {pins insertion} {
  set target [expr {[clock_mean clk] - $insertion}]
  set late {}
  foreach pin $pins {
    lappend late [expr {[clock_arrival_at [sta_pin $pin] clk $::clock_corner] - $target}]
  }
  return [tcl::mathfunc::min {*}$late]
}
set stages 0
set chain_net $clock_net
while {[partition_lateness $partition_pins $insertion] > 10.0 && $stages < 8} {
  set stage [add_clock_buffer clk_register_delay_$stages BUFx4_ASAP7_75t_L $chain_net \
    [expr {$pin_x + 1.0}] [expr {$core_y1 - 2.0 - 0.27 * $stages}]]
  set chain_net [[$stage findITerm Y] getNet]
  foreach iterm $register_loads {
    $iterm connect $chain_net
  }
  estimate_parasitics -placement
  incr stages
}
puts [format "Register tree: %d delay stages, partitions at least %+.1f ps from their target" $stages \
  [partition_lateness $partition_pins $insertion]]

# cfg_clk root delay
# cfg_clk has a small tree over the AXI slave and would arrive well before
# clk at the bridge. BUFx2 stages right after the pin bring its mean to the
# clk mean; buffers scale across corners as the clk tree does.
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
while {[clock_mean clk] - [clock_mean cfg_clk] > 8.0 && $stages < 24} {
  set stage [add_clock_buffer cfg_clk_delay_$stages BUFx2_ASAP7_75t_L $chain_net \
    [expr {$config_x - 1.0}] [expr {$core_y1 - 2.0 - 0.27 * $stages}]]
  set chain_net [[$stage findITerm Y] getNet]
  foreach iterm $loads {
    $iterm connect $chain_net
  }
  estimate_parasitics -placement
  incr stages
}
puts [format "cfg_clk: %d delay stages, mean %.1f ps against clk %.1f ps" $stages \
  [clock_mean cfg_clk] [clock_mean clk]]

remove_idle_clock_buffers
global_connect
