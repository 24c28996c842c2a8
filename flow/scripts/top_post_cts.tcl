# SRAM clocks on the register tree, constraints against the built tree, setup and hold repair

set block [ord::get_db_block]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins on buffers of their own
# Each SRAM gets a BUFx8 beside its clock pins, fed from the net one level
# above the nearest leaf of its clock's register tree, so that it is clocked
# a buffer stage ahead of the registers around it. Reads then launch early,
# which the counter files' add-and-forward path needs, and the inputs' 50 ps
# hold time is easier to meet. Hung on leaf outputs, one pin a leaf, the far
# counter files were clocked 60 to 80 ps late (run T4).
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros [list $inst_name $net_name] $pin_name
}
dict for {key pin_names} $macros {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set xs {}
  set ys {}
  foreach pin_name $pin_names {
    lassign [box_centre [[$inst findITerm $pin_name] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest ""
  foreach leaf [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${net_name}_regs" [$leaf getName]]} {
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
    utl::error FLW 911 "No leaf of $net_name for $inst_name"
  }
  set source [[$nearest findITerm A] getNet]
  foreach iterm [$source getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver findITerm A] ne "NULL"} {
      set source [[$driver findITerm A] getNet]
    }
  }
  set base [string map {. _ [ _ ] ""} $inst_name]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${base}_clock_buffer]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  [$twin findITerm A] connect $source
  [$twin findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $twin setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $twin setPlacementStatus PLACED
  puts [format "Clock of %s from net %s, above leaf %s %.1f um away" $inst_name [$source getName] \
    [$nearest getName] [ord::dbu_to_microns $best]]
}
global_connect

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
source flow/scripts/top_clock_ports.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Clock arrival at the registers and the partition pins
source flow/scripts/top_clock_report.tcl
