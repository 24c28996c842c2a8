# Macro inputs short of hold after the global route's repair

# The repair walks a hold miss from its start and buffers the first net
# whose loads all have setup slack to spare. From rst_n to the SRAM write
# enables that net also feeds registers with little setup slack, so the
# buffer goes back out and the miss stays. We buffer such macro inputs at
# the pin instead, one small buffer a round, while their own setup slack
# allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_L

# Inputs under the hold margin that keep 20 ps of setup slack over the setup margin
proc short_macro_inputs {block} {
  set short {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold < $::env(HOLD_SLACK_MARGIN) \
        && $setup > $::env(SETUP_SLACK_MARGIN) + 20} {
        lappend short [list $pin $hold $setup]
      }
    }
  }
  return $short
}

for {set round 1} {$round <= 3} {incr round} {
  set short [short_macro_inputs $block]
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  set index 0
  foreach entry $short {
    lassign $entry pin hold setup
    incr index
    puts [format "Round %d: buffer before %s, hold %.1f ps, setup %.1f ps" $round \
      [get_full_name $pin] $hold $setup]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -buffer_name macro_hold_${round}_$index -net_name macro_hold_${round}_${index}_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
