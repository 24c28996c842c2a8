# SRAM clocks on the register tree, constraints against the built tree, setup and hold repair

set block [ord::get_db_block]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins on leaf nets
# Each SRAM clock pin joins the output net of the nearest leaf buffer of its
# clock's register tree, one pin a leaf. Twin buffers on the leaves' input
# nets, as the partition hangs its macros, put eight counter-file pins on one
# branch of the west column here and raised its slew to 410 ps.
set taken {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${net_name}_regs" [$leaf getName]] || [$leaf getName] in $taken} {
      continue
    }
    lassign [box_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 911 "No free leaf buffer of $net_name for $inst_name/$pin_name"
  }
  lappend taken [$nearest getName]
  $pin connect [[$nearest findITerm Y] getNet]
  puts [format "Clock %s/%s on leaf %s, %.1f um away" $inst_name $pin_name [$nearest getName] \
    [ord::dbu_to_microns $best]]
}

# Clock edits, then the constraints again
# The constraints measure the mean clock arrival once the tree is built, so
# we read them again after the clock edits below, once: an input delay with
# a reference pin cannot be replaced in OpenSTA. ORFS has dropped SDC_FILE by
# now.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source flow/scripts/top_clock_balance.tcl
detailed_placement
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# The platform bars the delay cells with every *xp* cell. We free them for
# this repair alone, since the SRAM inputs want about 50 ps of hold.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Clock arrival at the registers and the partition pins
source flow/scripts/top_clock_report.tcl
