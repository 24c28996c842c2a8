# rme_top post-route ECO: repair on the extracted routed top, then route it again

# The route stage repairs on global-route parasitics, and extracted, the
# event logic missed setup at SS by 42 ps (run T6). This stage extracts the
# routed top with the sign-off rules, repairs slew, setup and hold on those
# parasitics, legalizes only the new and resized cells and routes the top
# again from its guides. top_eco_finish.tcl then fills and checks it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/scripts/top_clock_procs.tcl

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source flow/scripts/stage_setup.tcl
source flow/scripts/top_eco_procs.tcl

extract 5_4_eco_before
set register_pins [register_clock_pins]
report_state "before, extracted"

# What the edits may not touch
set die_before [die_box]
set bterms_before [bterm_boxes]
set macros_before [macro_places]

# Cells before the edits
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair on the extraction
# Fillers go first, so that new and larger cells find room. The global
# router follows every edit from here on.
remove_fillers
global_route -start_incremental

# Partition clock pins
# The partitions' views are written for 12 ps of clock slew at their pin. A
# BUFx2 as last buffer gave more, the flops inside came out later than the
# views say, and at SS the views read hold at P0's and P1's inputs up to
# 15 ps better than flat timing (run T8). Each last buffer is at least a
# BUFx6f.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rme_part"} continue
  set last [net_driver [[$inst findITerm clk] getNet]]
  if {$last ne "" && [regexp {^BUFx[234]_} [[$last getMaster] getName]]} {
    puts "ECO: [$last getName] from [[$last getMaster] getName] to BUFx6f_ASAP7_75t_L"
    $last swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  }
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [$inst getMaster]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"

# No cell can stand on a partition, where repair places some buffers on
# its long nets. Those go north of the partition row, into the spine.
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rme_part"} continue
  $inst getBBox
}]
set part_north [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
foreach inst $changed {
  set box [$inst getBBox]
  foreach part $partitions {
    if {[$box xMax] > [$part xMin] && [$box xMin] < [$part xMax] && [$box yMin] < [$part yMax]} {
      $inst setLocation [$box xMin] $part_north
      break
    }
  }
}

# Only the changed cells are legalized: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Wires
# The detailed router routes every net that has a guide again, and it does
# not read the wires already there: with only the touched nets' wires
# removed, its first pass stood at 361,682 violations at 30% (the old wires
# against the new). Every signal wire goes, the guides stay, and the router
# takes the whole top again from the guides.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "ECO: wires of $removed nets removed"

# Reroute
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
set guard [open $::env(RESULTS_DIR)/5_4_eco_guard.tcl w]
puts $guard [list set die_before $die_before]
puts $guard [list set bterms_before $bterms_before]
puts $guard [list set macros_before $macros_before]
close $guard
