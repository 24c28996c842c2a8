# cfg_clk bridge on global route parasitics
#
# The tree step brings cfg_clk's bridge registers to clk's at SS on
# placement estimates of the clock wires (flow/scripts/top_clock_balance.tcl).
# clk's tree is long and wire-bound, cfg_clk's short and gate-bound, and
# routed the clk side came out much later than those estimates: run T12's
# bridge stood at +2.8 ps in the tree step and, with the functional mode's
# bridge registers, at -35.3 ps at SS and -52.0 ps at FF on its global
# route, against -34.4 and -46.3 ps in the level skew check of the routed
# top (limit 30 ps). Here the bridge is measured on the global route's
# wires at both corners, in the functional mode (scan enable and test mode
# held at 0, as the level skew check reads it), and BUFx2 stages go at the
# end of the tree step's cfg_clk delay chain, as many as bring the larger of
# the two corners' offsets lowest. The caller has opened an incremental
# global route and legalizes and routes the new cells.

# The functional mode's bridge registers. The flow's constraints leave scan
# enable free, so the shift paths between the clocks would count as well.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set bridge_pins [bridge_register_pins]
unset_case_analysis [get_ports {scan_en test_mode}]

proc bridge_error {pins} {
  set offsets [lmap corner {slow fast} { bridge_offset $pins $corner }]
  return [list [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]] {*}$offsets]
}

set block [ord::get_db_block]
set chain_net [[$block findBTerm cfg_clk] getNet]
set tree_stages 0
set last ""
while {[set stage [$block findInst cfg_clk_delay_$tree_stages]] ne "NULL"} {
  set chain_net [[$stage findITerm Y] getNet]
  set last $stage
  incr tree_stages
}
if {$last ne ""} {
  lassign [$last getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
} else {
  lassign [iterm_centre [lindex [[$block findBTerm cfg_clk] getBPins] 0]] x y
}

set error [bridge_error $bridge_pins]
puts [format "cfg_clk bridge on global route: %+.1f ps at SS, %+.1f ps at FF, %d pins, %d delay stages from the tree step" \
  [lindex $error 1] [lindex $error 2] [llength $bridge_pins] $tree_stages]

# The tree step's stages are alike, so the count comes from the delay of
# one of them at each corner, and the stages go in at once: a stage taken
# out again leaves the estimator's parasitics inconsistent (EST-0104 in the
# repair that follows).
set stage_delay {}
if {$tree_stages >= 2} {
  set first [sta_pin [[$block findInst cfg_clk_delay_0] findITerm Y]]
  set second [sta_pin [[$block findInst cfg_clk_delay_1] findITerm Y]]
  foreach corner {slow fast} {
    dict set stage_delay $corner [expr {[clock_arrival_at $second cfg_clk $corner] - [clock_arrival_at $first cfg_clk $corner]}]
  }
}
set grt_bridge_stages 0
if {[dict size $stage_delay]} {
  set best [lindex $error 0]
  foreach count {1 2 3 4 5 6 7 8 9 10 11 12} {
    set predicted [tcl::mathfunc::max \
      [expr {abs([lindex $error 1] + $count * [dict get $stage_delay slow])}] \
      [expr {abs([lindex $error 2] + $count * [dict get $stage_delay fast])}]]
    if {$predicted < $best} {
      set best $predicted
      set grt_bridge_stages $count
    }
  }
  puts [format "cfg_clk bridge: a stage adds %.1f ps at SS and %.1f ps at FF; %d stages predicted to leave %.1f ps" \
    [dict get $stage_delay slow] [dict get $stage_delay fast] $grt_bridge_stages $best]
}
# insert_buffer keeps the estimator's parasitics in step; stages made by odb
# here stopped the repair that follows with EST-0104.
for {set stage_index 0} {$stage_index < $grt_bridge_stages} {incr stage_index} {
  set name cfg_clk_delay_[expr {$tree_stages + $stage_index}]
  set loads [lmap iterm [$chain_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [lmap iterm $loads { sta_pin $iterm }] \
    -location [list $x [expr {$y - 0.27 * ($stage_index + 1)}]] -buffer_name $name -net_name ${name}_net
  # insert_buffer may extend the name; the stage takes the chain's name.
  set stage [net_driver [[lindex $loads 0] getNet]]
  if {$stage eq "" || [[$stage getMaster] getName] ne "BUFx2_ASAP7_75t_L" || [$stage findITerm A] eq "NULL" \
      || [[[$stage findITerm A] getNet] getName] ne [$chain_net getName]} {
    utl::error FLW 942 "insert_buffer made no $name in front of the cfg_clk loads"
  }
  if {[$stage getName] ne $name} {
    $stage rename $name
  }
  set chain_net [[$stage findITerm Y] getNet]
  $chain_net setSigType CLOCK
  [[$stage findITerm A] getNet] setSigType CLOCK
}
estimate_parasitics -global_routing
set error [bridge_error $bridge_pins]
puts [format "cfg_clk bridge: %d delay stages added, now %+.1f ps at SS and %+.1f ps at FF" \
  $grt_bridge_stages [lindex $error 1] [lindex $error 2]]
