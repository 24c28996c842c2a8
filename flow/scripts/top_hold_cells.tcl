# Hold by delay cells: procedures of the tree step and the global route step
#
# Each hold path still short of its target gets one delay cell a round, in
# front of the pin on the path nearest its endpoint whose setup slack stays
# above the guard. The endpoint's own D pin is only the first choice: a
# register whose D pin is driven through a gate also sees the gate's other
# inputs there. In run TN5 lk_valid_q, whose D pin comes through the reset
# AND gate, got no cell, since its D pin's setup slack is that of the reset
# path; the cell now goes in front of the gate's lk_valid input instead.

# Registers and SRAMs can take a delay cell in front of an input.
proc hold_cell_endpoint {cell} {
  return [regexp {^(DFF|SDF|fakeram|fakeregfile)} [get_property $cell ref_name]]
}

# Load pins along a path, from its endpoint back to its start, as names.
# Ports are told apart by name: is_clock or direction on a port's pin can
# stop OpenROAD.
proc hold_path_loads {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} continue
    if {[get_property $pin is_hierarchical]} continue
    if {[get_property $pin direction] ne "input"} continue
    set names [linsert $names 0 $name]
  }
  return $names
}

# Delay cells for hold, in rounds, on the paths that -from selects (a list
# of find_timing_paths arguments, possibly empty). Paths with slack under
# target (ps) are taken. A pin is chosen only where its setup slack is at
# least guard (ps), and its cell stays only where the pin keeps floor (ps)
# of setup once the cell is in: the guard alone let several cells of one
# round fall on the same setup path, and a delay cell at SS can take more
# than the guard. Returns the number of cells kept.
proc hold_delay_cells {from cell_name guard floor target rounds prefix parasitics} {
  set block [ord::get_db_block]
  set count 0
  set kept 0
  set refused_pins {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $parasitics
    # Path objects do not outlive a timing update, so each path is read out
    # into names before any slack is asked for.
    set found {}
    foreach path [find_timing_paths {*}$from -path_delay min \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max $target] {
      set end [get_full_name [get_property $path endpoint]]
      if {[get_ports -quiet $end] ne ""} continue
      lappend found [list $end [hold_path_loads $path]]
    }
    set points {}
    set refused 0
    foreach entry $found {
      lassign $entry end loads
      if {![hold_cell_endpoint [get_cells -of_objects [get_pins $end]]]} continue
      set point ""
      foreach name $loads {
        if {$name in $refused_pins} continue
        if {[get_property [get_pins $name] slack_max] >= $guard} {
          set point $name
          break
        }
      }
      if {$point eq ""} {
        incr refused
      } elseif {$point ni $points} {
        lappend points $point
      }
    }
    set placed 0
    foreach name $points {
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      incr count
      set cell_inst ${prefix}_$count
      insert_buffer -buffer_cell $cell_name -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $cell_inst -net_name ${cell_inst}_net
      # The new cell drives the pin; insert_buffer may extend the name.
      set inst ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set inst [$other getInst]
        }
      }
      if {$inst eq "" || [[$inst getMaster] getName] ne $cell_name} {
        utl::error FLW 920 "No $cell_name drives $name after its insertion"
      }
      if {[get_property [get_pins $name] slack_max] < $floor} {
        # The cell goes again: the pin is joined back to the cell's input net.
        set output [[$inst findITerm Y] getNet]
        $iterm connect [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend refused_pins $name
        incr refused
        continue
      }
      incr placed
      incr kept
    }
    puts "Hold cells $prefix round $round: $placed delay cells, $refused paths or pins without setup room"
    if {$placed == 0} {
      break
    }
  }
  return $kept
}

# Inputs but for the scan controls and resets, which the constraints
# leave free or bound otherwise
proc hold_input_ports {} {
  return [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en test_mode rst_n cfg_rst_n}} continue
    set port
  }]
}
