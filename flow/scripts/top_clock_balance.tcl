# Branch buffers, partition trunk, cfg_clk root delay and port register branches

# Every figure is taken at the slow corner from placement parasitics. The
# constraints must be read with clock_tree_built set before this runs.
source flow/scripts/top_clock_procs.tcl
set block [ord::get_db_block]
set ::clock_corner slow

# Parasitics are estimated again only after an edit of the clock nets.
proc clock_mean {clock} {
  return [mean_clock_arrival $clock $::clock_corner]
}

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

# Port registers
# Their branches run to the west strip, the farthest point from the pin, so
# a late leaf is fed from a net further up its branch and an early one gets
# a buffer in front. Other registers on that leaf move with it.
proc port_register_pins {clock} {
  set ports [expr {$clock eq "clk" ? {lk_* res_* ev_*} : {s_axi_* irq}}]
  set pins {}
  foreach path [find_timing_paths -from [get_ports $ports -filter "direction == input"] -path_delay max \
      -group_path_count 10000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    lappend pins {*}[get_pins -of_objects $inst -filter "is_clock==1"]
  }
  foreach path [find_timing_paths -to [get_ports $ports -filter "direction == output"] -path_delay max \
      -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_clock]} {
      lappend pins $start
    }
  }
  return [lsort -unique $pins]
}

proc leaf_offset {leaf clock pins mean} {
  estimate_parasitics -placement
  set offsets {}
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    set arrival [clock_arrival_at $pin $clock $::clock_corner]
    if {[net_driver [$db_pin getNet]] eq $leaf && $arrival ne ""} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# A leaf buffer drives clock pins of registers and macros alone.
proc is_leaf {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match *DFF* [$master getName]] \
      && ![string match SDF* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# A late leaf climbs its branch until it is no longer late, then BUFx2
# stages in front of it take back what it overshot.
foreach clock {clk cfg_clk} {
  set pins [port_register_pins $clock]
  set mean [clock_mean $clock]
  set leaves {}
  set early {}
  foreach pin $pins {
    set arrival [clock_arrival_at $pin $clock $::clock_corner]
    if {$arrival eq "" || abs($arrival - $mean) <= 20.0} {
      continue
    }
    set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
      continue
    }
    if {[is_leaf $leaf]} {
      if {$leaf ni $leaves} {
        lappend leaves $leaf
      }
    } elseif {$arrival < $mean} {
      dict lappend early [$leaf getName] [sta::sta_to_db_pin $pin]
    }
  }

  # Early port registers on a branch buffer get a leaf of their own behind
  # BUFx2 stages, so that the branch's other loads keep their timing.
  dict for {name iterms} $early {
    set net [[[$block findInst $name] findITerm Y] getNet]
    lassign [iterm_centre [lindex $iterms 0]] x y
    set leaf [add_clock_buffer ${name}_port_leaf BUFx4_ASAP7_75t_L $net $x $y]
    foreach iterm $iterms {
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves $leaf
  }
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set offset [leaf_offset $leaf $clock $pins $mean]
    set before $offset
    while {$offset > 10.0} {
      set driver [net_driver [$input getNet]]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      $input connect [[$driver findITerm A] getNet]
      set offset [leaf_offset $leaf $clock $pins $mean]
    }
    set added 0
    while {$offset < -10.0 && $added < 8} {
      lassign [iterm_centre $input] x y
      set previous [$input getNet]
      set stage [add_clock_buffer [$leaf getName]_delay_$added BUFx2_ASAP7_75t_L $previous $x $y]
      $input connect [[$stage findITerm Y] getNet]
      set moved [leaf_offset $leaf $clock $pins $mean]
      if {$moved > -$offset} {
        $input connect $previous
        set stage_net [[$stage findITerm Y] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        set offset [leaf_offset $leaf $clock $pins $mean]
        break
      }
      set offset $moved
      incr added
    }
    puts [format "Port registers of %s on %s: %+.1f ps, now %+.1f ps with %d stages" \
      $clock [$leaf getName] $before $offset $added]
  }
}

# Buffers left without loads
# A leaf fed from further up can leave its old branch buffers clocking
# nothing, so we sweep until none is left.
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
global_connect
