# Input hold by delay cells
# The repair stops short on the west port registers. Their hold at FF has to
# cover the flow's input hold margin and its hold margin, and the repair
# keeps every path 40 ps above the setup margin, which together leave it no
# room on the lookup inputs: in run T10, lk_field_q[57] missed hold by
# 32.8 ps at FF once routed with 107 ps of setup to spare at SS. We give each
# input register that still misses hold a delay cell in front of its D pin,
# one per round, where its setup slack stays above the guard.
set input_hold_cell $::env(TOP_INPUT_HOLD_CELL)
set input_hold_guard $::env(TOP_INPUT_HOLD_SETUP_GUARD)
set input_hold_ports [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en test_mode rst_n cfg_rst_n}} continue
  set port
}]
set input_hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  # Path objects do not outlive a timing update, so the endpoints are read
  # out before any slack is asked for.
  set names {}
  foreach path [find_timing_paths -from $input_hold_ports -path_delay min \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set ends {}
  foreach name $names {
    if {[get_ports -quiet $name] ne ""} continue
    set end [get_pins $name]
    set inst [get_cells -of_objects $end]
    if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} continue
    if {[get_property $end slack_max] < $input_hold_guard} continue
    lappend ends $end
  }
  if {$ends eq ""} break
  foreach end $ends {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    lassign [$db_inst getLocation] x y
    incr input_hold_count
    insert_buffer -buffer_cell $input_hold_cell -load_pins [list $end] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name input_hold_$input_hold_count -net_name input_hold_${input_hold_count}_net
  }
  puts "Input hold round $round: [llength $ends] delay cells"
}
puts "Input hold: $input_hold_count delay cells in front of input registers"
