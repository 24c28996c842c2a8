# Procedures of the post-route ECO stage


proc report_state {label} {
  puts "ECO $label"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
  report_registers
}

# Port registers, reported
# Sign-off measures the port registers against the mean of all registers
# (limit 41.7 ps, 5% of the period). A port register is taken here as a
# register on a path from an input or to an output, the scan enable and
# test mode aside, which reach every scan flop; the scan chains' heads and
# tails count, as sign-off counts them in shift mode; every register that
# drives an output counts,
# not only the worst one. The report counts those more than 30 ps from the
# mean at SS.
set early_limit 30.0
set ::clock_corner slow

proc register_clock_pins {} {
  set scan_ports [get_ports {scan_en test_mode}]
  set inputs [lmap port [all_inputs -no_clocks] {
    if {$port in $scan_ports} continue
    set port
  }]
  set outputs [lmap port [all_outputs] {
    if {$port in $scan_ports} continue
    set port
  }]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    set master [get_property $inst ref_name]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins {*}[get_pins -of_objects $inst -filter "is_clock==1"]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    # A scan chain's tail starts its path at QN (run T9: drop_count[17] to
    # scan_out[12]), so the register's clock pin is taken from its cell.
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      continue
    }
    set inst [get_cells -of_objects $start]
    set master [get_property $inst ref_name]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins {*}[get_pins -of_objects $inst -filter "is_clock==1"]
    }
  }
  return [unique_pins $pins]
}

proc register_offsets {} {
  set offsets {}
  foreach clock {clk cfg_clk} {
    set mean [clock_mean $clock]
    foreach pin $::register_pins {
      set arrival [clock_arrival_at $pin $clock slow]
      if {$arrival ne ""} {
        dict set offsets [get_full_name $pin] [expr {$arrival - $mean}]
      }
    }
  }
  return $offsets
}

proc report_registers {} {
  set offsets [register_offsets]
  set early ""
  set late ""
  dict for {pin offset} $offsets {
    if {$early eq "" || $offset < [dict get $offsets $early]} {
      set early $pin
    }
    if {$late eq "" || $offset > [dict get $offsets $late]} {
      set late $pin
    }
  }
  set over [llength [lmap offset [dict values $offsets] { if {abs($offset) <= $::early_limit} continue; set offset }]]
  puts [format "Registers: %d, earliest %s %+.1f ps, latest %s %+.1f ps from the mean at SS, %d over %.0f ps" \
    [dict size $offsets] $early [dict get $offsets $early] $late [dict get $offsets $late] $over $::early_limit]
}

# Die, pins and macros, which the edits may not touch
proc die_box {} {
  set area [[ord::get_db_block] getDieArea]
  return [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}
proc bterm_boxes {} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $boxes]
}
proc macro_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $places]
}

# Threshold flavours
# The kit's three flavours of a cell share its layout, so a swap between
# them keeps every pin and wire in place: it needs no placement and no
# routing. A swap is made only where the two masters' outlines and pin
# shapes are the same.
set ::flavour_order {SL L R}
proc flavour_twin {master_name step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return ""
  }
  set twin $stem[lindex $::flavour_order $index]
  if {[lsearch -exact $::env(DONT_USE_CELLS) $twin] >= 0} {
    return ""
  }
  set db_twin [[ord::get_db] findMaster $twin]
  if {$db_twin eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  if {![same_layout [[ord::get_db] findMaster $master_name] $db_twin]} {
    return ""
  }
  return $twin
}

proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}
proc same_layout {a b} {
  return [expr {[master_shapes $a] eq [master_shapes $b]}]
}

# One step towards a faster (-1) or slower (+1) flavour, or nothing.
# Cells are the timer's instances here: their names carry brackets that the
# database escapes.
proc swap_flavour {cell step} {
  set old [get_property $cell ref_name]
  set twin [flavour_twin $old $step]
  if {$twin eq ""} {
    return ""
  }
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
  return $old
}
# A swap straight to the named flavour, or nothing
proc swap_to_flavour {cell flavour} {
  set old [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $old -> stem current] || $current eq $flavour} {
    return ""
  }
  set step [expr {[lsearch $::flavour_order $flavour] - [lsearch $::flavour_order $current]}]
  set twin [flavour_twin $old $step]
  if {$twin eq ""} {
    return ""
  }
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
  return $old
}
# The database's swap, not the resizer's replace_cell: after replace_cell in
# a session with fillers placed, the timer read setup at -1213 ps where a
# path report read -64 ps.
proc restore_master {cell old} {
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $old]
}

# Worst setup slack at the outputs of a cell, in ps (the timer's unit)
proc output_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
# Worst and total negative slack in ps, from path searches: after cell
# swaps, sta::worst_slack_cmd read -1638.8 ps where a path search read
# -108.9 ps (run T9).
proc worst_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc total_slack {delay} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}
# Worst hold slack at the data pins of the registers that a leaf clocks, in ps
proc leaf_hold {leaf} {
  set worst 1e9
  foreach net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]] {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "INF"} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
  }
  return $worst
}
proc is_register {cell} {
  return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}
proc endpoint_slack {pin delay} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -to $pin] 0] slack]
}

# Hold by flavour
# Each path that misses hold by less than its margin gets slower flavours on
# its data cells, the launching register first, while the cell's own setup
# slack stays above its guard and the design's setup slack gets no worse.
# Paths from input ports count too, since the constraints are read here
# after the extracted wires and their budgets follow the routed tree. They
# have a margin and a guard of their own, and with capture set their
# capture register comes last. Taken in the same round as the data cells,
# its R flavour's setup left lk_field[3] and three more inputs 1.2 ps short
# of hold at flat timing (scratch run C7), and SL alone left lk_field[12]
# with 1.2 ps less hold than R (C8).
proc hold_by_flavour {hold_margin setup_guard input_margin input_guard capture rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Path objects do not survive a cell swap, so each path is read out
    # first. A query of is_clock on a port's pin stops OpenROAD (signal 11),
    # so ports are told apart by name.
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {max($hold_margin, $input_margin)}]] {
      set start [get_property $path startpoint]
      set from_input [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
      if {!$from_input && ![is_register [get_cells -of_objects $start]]} {
        continue
      }
      set margin [expr {$from_input ? $input_margin : $hold_margin}]
      set guard [expr {$from_input ? $input_guard : $setup_guard}]
      if {[get_property $path slack] >= $margin} continue
      set end [get_property $path endpoint]
      set end_name [get_full_name [get_cells -of_objects $end]]
      set cells {}
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_hierarchical] || [get_ports -quiet [get_full_name $pin]] ne ""} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name ne $end_name && $name ni $names} {
          lappend names $name
          lappend cells $cell
        }
      }
      if {$from_input && $capture && [is_register [get_cells -of_objects $end]]} {
        lappend cells [get_cells -of_objects $end]
      }
      lappend paths [list $end [get_property $path slack] $cells $margin $guard]
    }
    set progress 0
    foreach entry $paths {
      lassign $entry end slack cells margin guard
      set setup_before [worst_slack max]
      set capture_name [get_full_name [get_cells -of_objects $end]]
      set data_swaps 0
      foreach cell $cells {
        set is_capture [expr {[get_full_name $cell] eq $capture_name}]
        # The capture register moves only once its path's data cells can
        # move no further, and then to R where the guard allows, else to SL.
        # SDFHx1 needs 3.7 to 4.8 ps of hold on a falling D at FF in L,
        # 0.7 to 1.8 ps in R and 0.8 to 2.2 ps in SL, and at SS up to
        # 25.8 ps of setup in L, 36.5 ps in R and 23.0 ps in SL. The faster
        # SL clock to output must leave the design's worst hold where it was.
        if {$is_capture && $data_swaps > 0} break
        if {[hold_swap_setup $cell $end] < $guard} continue
        set steps 1
        if {$is_capture} {
          set steps {R SL}
          set hold_before [worst_slack min]
        }
        set kept 0
        foreach step $steps {
          if {$is_capture} {
            set old [swap_to_flavour $cell $step]
          } else {
            set old [swap_flavour $cell $step]
          }
          if {$old eq ""} continue
          set new_slack [endpoint_slack $end min]
          if {$new_slack <= $slack || [hold_swap_setup $cell $end] < $guard ||
              [worst_slack max] < min($setup_before, 0.0) ||
              ($is_capture && [worst_slack min] < $hold_before)} {
            restore_master $cell $old
            continue
          }
          set kept 1
          break
        }
        if {!$kept} continue
        puts [format "ECO hold: %s %s to %s, %s %.1f to %.1f ps" [get_full_name $cell] $old \
          [get_property $cell ref_name] [get_full_name $end] $slack $new_slack]
        set slack $new_slack
        incr swaps
        if {!$is_capture} {
          incr data_swaps
        }
        set progress 1
        if {$slack >= $margin} break
      }
    }
    if {!$progress} break
  }
  puts "ECO hold: $swaps flavour swaps"
  return $swaps
}
# Setup left to a cell that a hold swap slows: at its outputs, and for the
# capture register also at the endpoint itself.
proc hold_swap_setup {cell end} {
  set slack [output_setup_slack $cell]
  if {[get_full_name $cell] eq [get_full_name [get_cells -of_objects $end]]} {
    set slack [expr {min($slack, [endpoint_slack $end max])}]
  }
  return $slack
}

# Setup by the capture clock's flavour
# Where register-to-register paths still fall short of setup_margin, the
# capture register's leaf buffer, then the stages in front of it that feed
# only that leaf, may take a slower flavour: every register on the leaf is
# then clocked a little later. Each such endpoint's leaf is tried, not only
# the worst path's: in run C14 the worst path's leaf could not help, while
# four drop counter endpoints behind another leaf stayed 8.6 ps short, and
# one step on that leaf left them 0.1 ps over (run C15). A swap stands only
# where the design's worst setup slack rises and the leaf's hold slack stays
# above hold_margin. The summed shortfall under setup_margin is not asked to
# shrink: the registers on a later leaf launch later, so it grew from 61.6
# to 143.8 ps on that swap while every path still met setup (run C17).
proc setup_by_clock_flavour {hold_margin setup_margin rounds} {
  set swaps 0
  set tried {}
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[worst_slack max] >= $setup_margin} break
    set leaves {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
      if {[string first / [get_full_name [get_property $path startpoint]]] < 0} continue
      set end [get_property $path endpoint]
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
      if {[llength $clock_pin] != 1} continue
      set leaf [clock_driver $clock_pin]
      if {$leaf eq "" || ![regexp {^BUF} [get_property $leaf ref_name]]} continue
      set name [get_full_name $leaf]
      if {$name in $tried || $name in [lmap cell $leaves { get_full_name $cell }]} continue
      lappend leaves $leaf
    }
    if {$leaves eq ""} break
    set kept 0
    foreach leaf $leaves {
      lappend tried [get_full_name $leaf]

      # The leaf, then the stages in front of it that feed only the leaf
      set stages {}
      set stage $leaf
      while {$stage ne "" && [llength $stages] < 4} {
        lappend stages $stage
        set stage [clock_driver [clock_stage_input $stage]]
        if {$stage ne "" && [llength [get_pins -of_objects [get_nets -of_objects \
            [get_pins -of_objects $stage -filter "direction == output"]] -filter "direction == input"]] != 1} {
          break
        }
      }
      foreach stage $stages {
        set wns [worst_slack max]
        if {$wns >= $setup_margin} break
        set hold_before [leaf_hold $leaf]
        set old [swap_flavour $stage 1]
        if {$old eq ""} continue
        set new_wns [worst_slack max]
        set new_hold [leaf_hold $leaf]
        if {$new_wns <= $wns || $new_hold < min($hold_before, $hold_margin)} {
          puts [format "ECO setup: leaf stage %s to %s not kept: WNS %.1f to %.1f ps, hold at its registers %.1f to %.1f ps" \
            [get_full_name $stage] [get_property $stage ref_name] $wns $new_wns $hold_before $new_hold]
          restore_master $stage $old
          break
        }
        puts [format "ECO setup: leaf stage %s %s to %s, WNS %.1f to %.1f ps, hold at its registers %.1f to %.1f ps" \
          [get_full_name $stage] $old [get_property $stage ref_name] $wns $new_wns $hold_before $new_hold]
        incr swaps
        incr kept
      }
    }
    if {$kept == 0} break
  }
  puts "ECO setup: $swaps leaf flavour swaps"
  return $swaps
}

# Setup by flavour
# Cells on the worst setup paths take a faster flavour, one step at a time,
# where the hold slack at the cell's outputs stays above hold_margin and the
# design's worst and total setup slack improve, until the worst setup slack
# reaches setup_margin. No cell moves.
proc setup_by_flavour {hold_margin setup_margin rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [worst_slack max]
    if {$wns >= $setup_margin} break
    set tns [total_shortfall $setup_margin]
    set cells {}
    set names {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_hierarchical] || [get_ports -quiet [get_full_name $pin]] ne ""} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name ni $names && [regexp {_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} {
          lappend names $name
          lappend cells $cell
        }
      }
    }
    set progress 0
    foreach cell $cells {
      set hold_before [output_hold_slack $cell]
      set old [swap_flavour $cell -1]
      if {$old eq ""} continue
      set new_wns [worst_slack max]
      set new_tns [total_shortfall $setup_margin]
      if {$new_wns < $wns || $new_tns <= $tns || [output_hold_slack $cell] < min($hold_before, $hold_margin)} {
        restore_master $cell $old
        continue
      }
      puts [format "ECO setup: %s %s to %s, WNS %.1f to %.1f ps, shortfall under the margin %.1f to %.1f ps" [get_full_name $cell] \
        $old [get_property $cell ref_name] $wns $new_wns $tns $new_tns]
      set wns $new_wns
      set tns $new_tns
      incr swaps
      set progress 1
    }
    if {!$progress} break
  }
  puts "ECO setup: $swaps flavour swaps on data paths"
  return $swaps
}
# Setup slack short of the margin, summed over the endpoints that have less,
# in ps (0 or negative). The total negative slack alone stops counting once
# every path is above zero: in run T13 the step stopped at +1.3 ps on
# lk_field_q[17], whose hold cells had 37.8 ps of hold to spare, and sign-off
# read -2.0 ps there.
proc total_shortfall {margin} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set total [expr {$total + [get_property $path slack] - $margin}]
  }
  return $total
}
proc output_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Port registers by the leaf's flavour
# Sign-off holds every port register within 5% of its clock's period of the
# mean clock arrival at each corner, and once routed a few of them drift
# past it (run T9: u_events.drop_count[17] 50.0 ps late at SS, against
# 41.7). The leaf buffer of the worst such register, or the single-fanout
# stage in front of it, takes a faster flavour if the register is late and
# a slower one if it is early. The swap stands only where the worst offset
# among that leaf's port registers shrinks at both corners, the design's
# setup slack gets no worse and the hold slack at the leaf's registers stays
# above hold_margin. Offsets are kept as shares of the clock's period.
proc port_offsets {corner} {
  set offsets {}
  foreach clock {clk cfg_clk} {
    set mean [mean_clock_arrival $clock $corner]
    foreach pin $::register_pins {
      set arrival [clock_arrival_at $pin $clock $corner]
      if {$arrival ne ""} {
        dict set offsets [get_full_name $pin] [expr {$arrival - $mean}]
      }
    }
  }
  return $offsets
}

# A clock stage in front of a pin: a buffer, or a clock gate, whose clock
# input the climb goes on from.
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}

proc clock_stage_input {stage} {
  if {[regexp {^ICG} [get_property $stage ref_name]]} {
    return [get_pins -of_objects $stage -filter "is_clock==1"]
  }
  return [get_pins -of_objects $stage -filter "direction == input"]
}

proc leaf_port_pins {leaf} {
  set pins {}
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $load] in $::register_names} {
      lappend pins [get_full_name $load]
    }
  }
  return $pins
}

# The largest offset of the pins at SS and FF, in ps
proc worst_offset {pins} {
  set worst 0.0
  foreach corner {slow fast} {
    set offsets [port_offsets $corner]
    foreach pin $pins {
      if {[dict exists $offsets $pin]} {
        set worst [expr {max($worst, abs([dict get $offsets $pin]))}]
      }
    }
  }
  return $worst
}

# A port register more than limit ps from its clock's mean at SS or FF
# gets its leaf, then the stages in front of it that feed only the leaf,
# a flavour step towards the mean. The limit is in ps for both clocks:
# level skew holds port registers to 30 ps of the mean, which is 3.6% of
# clk's period and 1.8% of cfg_clk's. With a share of the period (4.2%),
# cfg_clk's registers had 70 ps and were never moved: the narrowed top's
# u_cfg.g_word[0].inject_word[17] stayed 35.2 ps late at SS (run C3E).
# The cfg_clk leaves hang behind their word's clock gate, and the climb
# takes a gate that feeds only the leaf like a buffer.
proc port_skew_by_flavour {limit hold_margin rounds} {
  set ::register_names [lmap pin $::register_pins { get_full_name $pin }]
  set swaps 0
  set tried {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets [port_offsets slow]
    set fast_offsets [port_offsets fast]
    set worst ""
    set worst_offset 0.0
    dict for {pin offset} $offsets {
      if {$pin in $tried} continue
      if {[dict exists $fast_offsets $pin] && abs([dict get $fast_offsets $pin]) > abs($offset)} {
        set offset [dict get $fast_offsets $pin]
      }
      if {abs($offset) > abs($worst_offset)} {
        set worst $pin
        set worst_offset $offset
      }
    }
    if {$worst eq "" || abs($worst_offset) <= $limit} break
    lappend tried $worst
    set step [expr {$worst_offset > 0 ? -1 : 1}]

    # The leaf, then the stages in front of it that feed only the leaf
    set stages {}
    set stage [clock_driver [get_pins $worst]]
    while {$stage ne "" && [llength $stages] < 4} {
      lappend stages $stage
      set stage [clock_driver [clock_stage_input $stage]]
      if {$stage ne "" && [llength [get_pins -of_objects [get_nets -of_objects \
          [get_pins -of_objects $stage -filter "direction == output"]] -filter "direction == input"]] != 1} {
        break
      }
    }
    if {$stages eq ""} continue
    set leaf [lindex $stages 0]
    set pins [leaf_port_pins $leaf]
    foreach stage $stages {
      set before [worst_offset $pins]
      set wns [worst_slack max]
      set hold_before [leaf_hold $leaf]
      set old [swap_flavour $stage $step]
      if {$old eq ""} continue
      set after [worst_offset $pins]
      set new_wns [worst_slack max]
      set new_hold [leaf_hold $leaf]
      if {$after >= $before || $new_wns < min($wns, 0.0) || $new_hold < min($hold_before, $hold_margin)} {
        puts [format "ECO port: %s to %s not kept: offset %.1f to %.1f ps, WNS %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [get_full_name $stage] [get_property $stage ref_name] $before $after \
          $wns $new_wns $hold_before $new_hold]
        restore_master $stage $old
        continue
      }
      puts [format "ECO port: %s %s to %s for %s, offset %.1f to %.1f ps, WNS %.1f to %.1f ps" \
        [get_full_name $stage] $old [get_property $stage ref_name] $worst $before $after $wns $new_wns]
      incr swaps
      if {$after <= $limit} break
    }
  }
  puts "ECO port: $swaps flavour swaps on port register leaves"
  return $swaps
}

# Partition copies and the cfg_clk bridge by flavour
# The tree step sizes each copy's last buffer to the register mean at
# placement, and the port register balance after it moves that mean: at the
# end of run T12's tree step the base's copies already lay 14 to 17 ps
# before the mean at SS, and in run T11 they came out 35 to 39 ps early once
# routed (make level-skew, limit 30 ps). The cfg_clk bridge registers came
# out 38 to 46 ps early there too. Here, on the routed wires, each copy's
# flops are taken as its clock pin's arrival plus the middle of its view's
# clock tree path, as the tree step takes them, and the buffers that feed
# one copy alone (its last buffer and the delay stages in front of it), then
# the branch buffer that feeds its pair, take one flavour step at a time
# towards the mean. For the bridge it is the delay stages after the cfg_clk
# pin. A swap stands only where the worst offset at SS and FF shrinks, the
# design's setup slack stays above setup_margin or gets no worse (with zero
# there, run T12's bridge swaps left +0.3 ps, which sign-off read as
# -2.2 ps on an AXI input once it chose its reference again), its worst
# hold slack stays above hold_margin or gets no worse, and its total hold
# miss grows by no more than 0.5 ps.
proc partition_offsets_at {corner} {
  lassign [partition_insertion $corner] shortest longest insertion
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [get_cells -filter "ref_name == rme_part" *] {
    set pin [get_pins -of_objects $inst -filter "is_clock==1"]
    dict set offsets [get_full_name $inst] [expr {[clock_arrival_at $pin clk $corner] + $insertion - $mean}]
  }
  return $offsets
}

proc bridge_pins {} {
  set pins {}
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 10 -unique_paths_to_endpoint] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
        set cell [get_cells -of_objects $pin]
        if {[is_register $cell]} {
          foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            dict set pins [get_full_name $clock_pin] $clock_pin
          }
        }
      }
    }
  }
  return [dict values $pins]
}

proc bridge_offset_at {pins corner} {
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
    utl::error FLW 942 "No bridge registers between clk and cfg_clk"
  }
  return [expr {[dict get $sums cfg_clk] / [dict get $counts cfg_clk] \
    - [dict get $sums clk] / [dict get $counts clk]}]
}

# The offset of the larger magnitude at SS and FF, in ps; what is a copy's
# instance name or "bridge".
proc level_offset {what} {
  set worst 0.0
  foreach corner {slow fast} {
    if {$what eq "bridge"} {
      set offset [bridge_offset_at $::bridge_clock_pins $corner]
    } else {
      set offset [dict get [partition_offsets_at $corner] $what]
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc level_skew_by_flavour {limit setup_margin hold_margin} {
  set block [ord::get_db_block]
  set ::bridge_clock_pins [bridge_pins]
  set swaps 0
  set groups {}
  foreach inst [get_cells -filter "ref_name == rme_part" *] {
    set name [get_full_name $inst]
    regexp {(\d+)$} $name -> index
    set stages {}
    foreach stage [list clk_partition_$index clk_partition_${index}_delay clk_partition_${index}_delay_more \
        clk_partition_${index}_delay_2 clk_partition_${index}_delay_3 \
        [expr {$index < 2 ? "clk_partition_west" : "clk_partition_east"}]] {
      if {[$block findInst $stage] ne "NULL"} {
        lappend stages [get_cells $stage]
      }
    }
    lappend groups $name $stages
  }
  set stages {}
  for {set index 0} {[$block findInst cfg_clk_delay_$index] ne "NULL"} {incr index} {
    lappend stages [get_cells cfg_clk_delay_$index]
  }
  lappend groups bridge $stages
  foreach {what stages} $groups {
    foreach stage $stages {
      set before [level_offset $what]
      if {abs($before) <= $limit} break
      set step [expr {$before < 0 ? 1 : -1}]
      # A branch buffer feeds two copies: it moves only if its twin is off
      # the same way.
      if {[regexp {clk_partition_(west|east)} [get_full_name $stage] -> side]} {
        set twin [expr {$what eq "u_part0" ? "u_part1" : $what eq "u_part1" ? "u_part0" :
          $what eq "u_part2" ? "u_part3" : "u_part2"}]
        if {[level_offset $twin] * $before <= 0} continue
      }
      set wns [worst_slack max]
      set hold_wns [worst_slack min]
      set hold_tns [total_slack min]
      set old [swap_flavour $stage $step]
      if {$old eq ""} continue
      set after [level_offset $what]
      set new_wns [worst_slack max]
      set new_hold_wns [worst_slack min]
      set new_hold_tns [total_slack min]
      if {abs($after) >= abs($before) || $new_wns < min($wns, $setup_margin) ||
          $new_hold_wns < min($hold_wns, $hold_margin) || $new_hold_tns < $hold_tns - 0.5} {
        puts [format "ECO level: %s to %s not kept: %s %+.1f to %+.1f ps, WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
          [get_full_name $stage] [get_property $stage ref_name] $what $before $after $wns $new_wns \
          $hold_wns $new_hold_wns $hold_tns $new_hold_tns]
        restore_master $stage $old
        continue
      }
      puts [format "ECO level: %s %s to %s, %s %+.1f to %+.1f ps, WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
        [get_full_name $stage] $old [get_property $stage ref_name] $what $before $after $wns $new_wns \
        $hold_wns $new_hold_wns]
      incr swaps
    }
    puts [format "ECO level: %s at %+.1f ps from the clk mean (worst of SS and FF)" $what [level_offset $what]]
  }
  puts "ECO level: $swaps flavour swaps on partition and bridge clock stages"
  return $swaps
}

# Slew by the driver's flavour
# A pin over its slew limit gets the driver of its net a faster flavour, a
# step at a time, while the pin's slew falls. The step stands only where
# setup does not fall below the lesser of its value before and setup_margin,
# and hold below the lesser of its value before and hold_margin. In run T13
# the router left place5145/A at 327 ps (limit 320) after global route's
# repair had judged it within the limit less its margin.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

proc slew_by_flavour {setup_margin hold_margin} {
  set swaps 0
  dict for {name slack} [slew_violations] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "ECO slew: $name is no instance pin, left"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "ECO slew: $name has no single driver, left"
      continue
    }
    set cell [get_cells -of_objects $driver]
    while {1} {
      set setup_before [worst_slack max]
      set hold_before [worst_slack min]
      set old [swap_flavour $cell -1]
      if {$old eq ""} break
      set violations [slew_violations]
      set now [expr {[dict exists $violations $name] ? [dict get $violations $name] : 0.0}]
      set setup [worst_slack max]
      set hold [worst_slack min]
      if {$now <= $slack || $setup < min($setup_before, $setup_margin) || $hold < min($hold_before, $hold_margin)} {
        restore_master $cell $old
        puts [format "ECO slew: %s %s to %s not kept: %s %.1f to %.1f ps over, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [get_full_name $cell] $old [flavour_twin $old -1] $name [expr {-$slack}] [expr {-$now}] \
          $setup_before $setup $hold_before $hold]
        break
      }
      puts [format "ECO slew: %s %s to %s, %s %.1f to %.1f ps over the limit" [get_full_name $cell] $old \
        [get_property $cell ref_name] $name [expr {-$slack}] [expr {-$now}]]
      incr swaps
      set slack $now
      if {$slack >= 0.0} break
    }
  }
  puts "ECO slew: $swaps flavour swaps, [dict size [slew_violations]] pins over the limit left"
  return $swaps
}

# Hold at the SRAM inputs by the SRAM clock's flavour
# The SRAM and register file views ask for 50 ps of hold, and where the
# launching register's cells are already of the slowest flavour the hold
# step has nothing left to swap. In run TN7 the counters' write enables and
# data, launched by R-flavour cells behind the s19 clock gate, missed hold by
# up to 8.4 ps at FF. The macro's own clock buffer, then each stage above it
# on the SRAM trunk, takes a faster flavour while the macro's worst hold
# slack rises; a stage stands only where the design's setup slack stays
# above the lesser of its value before and setup_margin, and its hold slack
# does not fall further. Stages above the macro's own buffer clock every
# SRAM.
proc macro_clock_stages {macro_clock_pin} {
  set stages {}
  set iterm [sta::sta_to_db_pin $macro_clock_pin]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    lappend stages [get_cells [$driver getName]]
    set iterm [$driver findITerm A]
  }
  return $stages
}

proc macro_hold_slack {macro} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc macro_hold_by_clock_flavour {hold_margin setup_margin} {
  set swaps 0
  # Path objects do not survive a cell swap (signal 11 in run TN7's first
  # attempt), so the macros are read out first.
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set macro [get_cells -of_objects [get_property $path endpoint]]
    set name [get_full_name $macro]
    if {$name ni $names && [regexp {^fake} [get_property $macro ref_name]]} {
      lappend names $name
    }
  }
  foreach name $names {
    set macro [get_cells $name]
    # A register file has a read and a write clock. A stage on the other
    # clock's branch leaves the worst input's hold where it was, and goes
    # back.
    set stages {}
    foreach clock_pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
      foreach stage [macro_clock_stages $clock_pin] {
        if {$stage ni $stages} {
          lappend stages $stage
        }
      }
    }
    foreach stage $stages {
      while {1} {
        set slack [macro_hold_slack $macro]
        if {$slack >= $hold_margin} break
        set setup_before [worst_slack max]
        set hold_before [worst_slack min]
        set old [swap_flavour $stage -1]
        if {$old eq ""} break
        set new_slack [macro_hold_slack $macro]
        set setup [worst_slack max]
        set hold [worst_slack min]
        if {$new_slack <= $slack || $setup < min($setup_before, $setup_margin) || $hold < $hold_before} {
          restore_master $stage $old
          puts [format "ECO macro hold: %s %s to %s not kept: %s %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            [get_full_name $stage] $old [flavour_twin $old -1] $name $slack $new_slack $setup_before $setup $hold_before $hold]
          break
        }
        puts [format "ECO macro hold: %s %s to %s, %s %.1f to %.1f ps" [get_full_name $stage] $old \
          [get_property $stage ref_name] $name $slack $new_slack]
        incr swaps
      }
      if {[macro_hold_slack $macro] >= $hold_margin} break
    }
    puts [format "ECO macro hold: %s at %.1f ps" $name [macro_hold_slack $macro]]
  }
  puts "ECO macro hold: $swaps flavour swaps on SRAM clock stages"
  return $swaps
}

# Input hold by the capture clock's flavour
# An input goes from its pin to its register through buffers and the delay
# cells of the tree and global route steps. Once those are all of the
# slowest flavour, a register that the routed tree clocks late at FF can
# still miss input hold with setup to spare at SS: in a continuation of run
# S1's tree-step database with the current flow, lk_field_q[6] missed hold
# at FF by 5.6 ps at sign-off, with its five data cells in R flavour and
# 37.4 ps of setup at SS. Its leaf buffer, then each delay stage in front
# of the leaf that feeds nothing else, takes a faster flavour, one step at
# a time, while the register's hold slack rises. A step stands only where
# the design's setup slack stays above the lesser of its value before and
# setup_margin, and its hold WNS and TNS do not fall. Stages above a branch
# point also clock other leaves and are left alone.
proc leaf_clock_stages {clock_pin} {
  set stages {}
  set iterm [sta::sta_to_db_pin $clock_pin]
  set first 1
  while {1} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    if {!$first} {
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} break
    }
    lappend stages [get_cells [$driver getName]]
    set iterm [$driver findITerm A]
    set first 0
  }
  return $stages
}

# The input budgets' reference under flat timing
# The constraints time each input from the register nearest the mean clock
# arrival. Here, on the partitions' views, that mean counts the top's 1,958
# registers only; flat timing counts the copies' 12,328 as well. The copies'
# trees scale from SS to FF otherwise than the top's (run C3E, flat: top
# mean 441.9 ps at SS and 277.7 ps at FF, copies 445.2 to 447.1 and 266.2
# to 267.7), so flat timing's reference sat 9.4 ps earlier at FF, and the
# base's lk_field inputs, which passed hold here, missed it there by
# 6.4 ps. The flat mean is estimated from the top's registers and, for
# each copy, its clock pin's arrival plus the mean latency of the
# partition's registers from flow/scripts/part_clock_mean.tcl. The result
# is how much later this session's reference lies than flat timing's, in ps.
proc part_clock_means {} {
  set means {}
  set source [open $::env(TOP_PART_CLOCK_MEAN)]
  foreach line [split [read $source] \n] {
    if {[regexp {^(SS|FF)\t(\d+)\t(-?[0-9.]+)$} $line -> corner count mean]} {
      dict set means [expr {$corner eq "SS" ? "slow" : "fast"}] [list $count $mean]
    }
  }
  close $source
  if {![dict exists $means slow] || ![dict exists $means fast]} {
    utl::error FLW 943 "No SS and FF lines in $::env(TOP_PART_CLOCK_MEAN)"
  }
  return $means
}
proc flat_reference_shift {corner} {
  lassign [dict get [part_clock_means] $corner] part_count part_mean
  lassign [::clock_arrival::measure clk] name pins means
  set top_count [dict size $pins]
  set sum [expr {$top_count * [mean_clock_arrival clk $corner]}]
  set count $top_count
  foreach inst [get_cells -filter "ref_name == rme_part" *] {
    set pin [get_pins -of_objects $inst -filter "is_clock==1"]
    set sum [expr {$sum + $part_count * ([clock_arrival_at $pin clk $corner] + $part_mean)}]
    incr count $part_count
  }
  set flat_mean [expr {$sum / $count}]
  set references [lmap {label pin} [array get ::clock_arrival::chosen clk,*] { set pin }]
  if {[llength $references] != 1} {
    utl::error FLW 944 "Expected one reference register for clk, found [llength $references]"
  }
  set reference [clock_arrival_at [lindex $references 0] clk $corner]
  puts [format "ECO flat reference at %s: top mean %.1f ps over %d registers, flat mean %.1f ps over %d, this session's reference %.1f ps, %+.1f ps from the flat mean" \
    $corner [mean_clock_arrival clk $corner] $top_count $flat_mean $count $reference [expr {$reference - $flat_mean}]]
  return [expr {$reference - $flat_mean}]
}

proc input_hold_by_clock_flavour {hold_margin setup_margin} {
  set swaps 0
  # Inputs are held to the margin beyond what flat timing's earlier
  # reference at FF takes from them.
  set hold_margin [expr {$hold_margin + max(0.0, [flat_reference_shift fast])}]
  flat_reference_shift slow
  puts [format "ECO input hold: inputs held to %.1f ps at this session's reference" $hold_margin]
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en test_mode rst_n cfg_rst_n}} continue
    set port
  }]
  # Path objects do not survive a cell swap, so the endpoints are read out
  # first, by name.
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $end]] ne ""} continue
    if {![is_register [get_cells -of_objects $end]]} continue
    set name [get_full_name $end]
    if {$name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    set end [get_pins $name]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"]
    foreach stage [leaf_clock_stages $clock_pin] {
      while {1} {
        set slack [endpoint_slack $end min]
        if {$slack >= $hold_margin} break
        set setup_before [worst_slack max]
        set hold_before [worst_slack min]
        set tns_before [total_slack min]
        set old [swap_flavour $stage -1]
        if {$old eq ""} break
        set new_slack [endpoint_slack $end min]
        set setup [worst_slack max]
        set hold [worst_slack min]
        set tns [total_slack min]
        if {$new_slack <= $slack || $setup < min($setup_before, $setup_margin) || $hold < $hold_before ||
            $tns < $tns_before - 0.5} {
          puts [format "ECO input hold: %s %s to %s not kept: %s %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps, TNS %.1f to %.1f ps" \
            [get_full_name $stage] $old [get_property $stage ref_name] $name $slack $new_slack \
            $setup_before $setup $hold_before $hold $tns_before $tns]
          restore_master $stage $old
          break
        }
        puts [format "ECO input hold: %s %s to %s, %s %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [get_full_name $stage] $old [get_property $stage ref_name] $name $slack $new_slack \
          $setup_before $setup $hold_before $hold]
        incr swaps
      }
      if {[endpoint_slack $end min] >= $hold_margin} break
    }
    puts [format "ECO input hold: %s at %.1f ps" $name [endpoint_slack $end min]]
  }
  puts "ECO input hold: $swaps flavour swaps on input registers' leaves"
  return $swaps
}
