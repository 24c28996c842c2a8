# Port register branches, ahead of the constraints' second reading

# Every figure is taken at SS and FF from placement parasitics.
source flow/scripts/top_clock_procs.tcl
set ::clock_corner slow
set block [ord::get_db_block]

# Port registers
# The registers at the end of every path from an input or to an output, in
# either clock, but for the scan enable and test mode, which the flow's
# constraints leave free and so reach every scan flop. Taking only the
# lookup, result and event ports left one of sign-off's port registers,
# u_engine.hold_q[53], 63 ps off the mean (run T5). Leaving out scan_in and
# scan_out as well left out the heads and tails of the top's chains, which
# sign-off counts in shift mode: u_engine.hold_q[63] was 54.3 ps early
# (run T6). Every register that reaches an output counts, not only the one
# on its worst path, and a partition's clock pin is no register. Branches to the west strip run farthest from
# the pin, so a late leaf is fed from a net further up its branch and an
# early one gets a buffer in front. Other registers on that leaf move with
# it. Clock gates at the end of a port path are left out: moving one moves
# its whole branch.
proc port_register_pins {clock} {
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
      -group_path_count 10000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    if {[string match *DFF* [get_property $inst ref_name]] || [string match SDF* [get_property $inst ref_name]]} {
      lappend pins {*}[get_pins -of_objects $inst -filter "is_clock==1"]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    # A path to an output starts at the register's QN, not its clock pin
    # (run T10: the u_action.res_* registers went unbalanced, 62.6 ps late
    # at SS once routed), so the clock pin is taken from the register's cell.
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
  set clocked {}
  foreach pin [unique_pins $pins] {
    if {[clock_arrival_at $pin $clock $::clock_corner] ne ""} {
      lappend clocked $pin
    }
  }
  return $clocked
}

# A register's offset from the target, in ps: the mean of its offsets at SS
# and FF. Judged at SS alone, the west port registers were balanced there
# and came out 15 ps later at FF, where input hold binds (run T12,
# lk_length_q[3]: +3.9 ps at SS and +19.2 ps at FF at the end of the tree
# step).
proc register_offset {pin clock targets} {
  set offsets {}
  foreach corner {slow fast} {
    set arrival [clock_arrival_at $pin $clock $corner]
    if {$arrival eq ""} {
      return ""
    }
    lappend offsets [expr {$arrival - [dict get $targets $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / 2.0}]
}

proc leaf_offset {leaf clock pins targets} {
  estimate_parasitics -placement
  set offsets {}
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[net_driver [$db_pin getNet]] ne $leaf} {
      continue
    }
    set offset [register_offset $pin $clock $targets]
    if {$offset ne ""} {
      lappend offsets $offset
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
# stages in front of it take back what it overshot. The aim is 10 ps ahead
# of the mean, since the west inputs go straight from pin to register and
# their hold binds long before their setup.
proc balance_port_registers {pass} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set port_lead 10.0
  foreach clock {clk cfg_clk} {
    set pins [port_register_pins $clock]
    set targets [dict create \
      slow [expr {[mean_clock_arrival $clock slow] - $port_lead}] \
      fast [expr {[mean_clock_arrival $clock fast] - $port_lead}]]
    set leaves {}
    set branches {}
    foreach pin $pins {
      set offset [register_offset $pin $clock $targets]
      if {$offset eq "" || abs($offset) <= 8.0} {
        continue
      }
      set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf eq ""} {
        continue
      }

      # A register behind a clock gate was never moved, which left u_cfg.irq
      # 72 ps early at SS (run T6). An early one gets a leaf of its own after
      # the gate, which then takes delay stages; a late one stays.
      if {[$leaf findITerm A] eq "NULL"} {
        if {$offset < 0.0} {
          dict lappend branches [list [$leaf getName] 1 gated] [sta::sta_to_db_pin $pin]
        }
        continue
      }
      if {[is_leaf $leaf]} {
        if {$leaf ni $leaves} {
          lappend leaves $leaf
        }
      } else {
        dict lappend branches [list [$leaf getName] [expr {$offset < 0.0}]] [sta::sta_to_db_pin $pin]
      }
    }

    # Port registers on a branch buffer get a leaf of their own, so that the
    # branch's other loads keep their timing: beside the branch buffer when
    # early, so that BUFx2 stages can follow, and in parallel with it when
    # late, so that the new leaf can climb.
    dict for {key iterms} $branches {
      lassign $key name is_early gated
      set branch [$block findInst $name]
      if {$gated eq "gated"} {
        set net [[lindex $iterms 0] getNet]
      } else {
        set net [[$branch findITerm [expr {$is_early ? "Y" : "A"}]] getNet]
      }
      lassign [iterm_centre [lindex $iterms 0]] x y
      set leaf [add_clock_buffer ${name}_port_leaf_${pass}_$is_early BUFx4_ASAP7_75t_L $net $x $y]
      foreach iterm $iterms {
        $iterm connect [[$leaf findITerm Y] getNet]
      }
      lappend leaves $leaf
    }
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      set offset [leaf_offset $leaf $clock $pins $targets]
      set before $offset
      # A leaf never climbs onto the net of a clock gate or of the clock
      # pin. In run T7 the leaves of the configuration command group had
      # climbed onto the output of its ICGx1, which then drove 17 loads at a
      # slew of 425 ps, and its registers came out up to 150 ps late.
      while {$offset > 6.0} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
          break
        }
        set above [[$driver findITerm A] getNet]
        set above_driver [net_driver $above]
        if {$above_driver eq "" || [$above_driver findITerm A] eq "NULL"} {
          break
        }
        $input connect $above
        set offset [leaf_offset $leaf $clock $pins $targets]
      }
      set added 0
      while {$offset < -6.0 && $added < 8} {
        lassign [iterm_centre $input] x y
        set previous [$input getNet]
        set stage [add_clock_buffer [$leaf getName]_delay_${pass}_$added BUFx2_ASAP7_75t_L $previous $x $y]
        $input connect [[$stage findITerm Y] getNet]
        set moved [leaf_offset $leaf $clock $pins $targets]
        if {$moved > -$offset} {
          $input connect $previous
          set stage_net [[$stage findITerm Y] getNet]
          odb::dbInst_destroy $stage
          odb::dbNet_destroy $stage_net
          set offset [leaf_offset $leaf $clock $pins $targets]
          break
        }
        set offset $moved
        incr added
      }
      puts [format "Port registers of %s on %s: %+.1f ps, now %+.1f ps with %d stages" \
        $clock [$leaf getName] $before $offset $added]
    }
  }
}

# A climbing leaf loads the net above it and delays its siblings there, which
# left a port leaf 57 ps late in run T4, so a second pass follows.
balance_port_registers 0
# Leaves that the first pass made wide are split ahead of the second, which
# then balances the new twins. Split after both passes, the twins loaded the
# long west branch and left lk_valid_q 37.3 ps late at placement.
source flow/scripts/top_clock_split.tcl
detailed_placement
estimate_parasitics -placement
balance_port_registers 1

remove_idle_clock_buffers
global_connect
