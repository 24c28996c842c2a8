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
# end of the tree step's cfg_clk delay chain while they bring the larger of
# the two corners' offsets down. The caller has opened an incremental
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
set loads [lmap iterm [$chain_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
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
set stages $tree_stages
while {$stages < $tree_stages + 12} {
  set stage [add_clock_buffer cfg_clk_delay_$stages BUFx2_ASAP7_75t_L $chain_net $x [expr {$y - 0.27 * ($stages - $tree_stages + 1)}]]
  set previous $chain_net
  set chain_net [[$stage findITerm Y] getNet]
  foreach iterm $loads {
    $iterm connect $chain_net
  }
  estimate_parasitics -global_routing
  set next [bridge_error $bridge_pins]
  if {[lindex $next 0] >= [lindex $error 0]} {
    foreach iterm $loads {
      $iterm connect $previous
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $chain_net
    set chain_net $previous
    estimate_parasitics -global_routing
    break
  }
  set error $next
  incr stages
}
set grt_bridge_stages [expr {$stages - $tree_stages}]
puts [format "cfg_clk bridge: %d delay stages added, now %+.1f ps at SS and %+.1f ps at FF" \
  $grt_bridge_stages [lindex $error 1] [lindex $error 2]]
