# Hold by delay cells on global route parasitics
#
# The tree step places its delay cells on placement estimates of the clock
# wires. The west port registers' clock comes down long branches, and once
# routed it reached them later than those estimates: in run T11 the base
# missed input hold by 11.7 ps at FF after 81 delay cells that the tree step
# had judged enough with its 40 ps input margin. Here the clock nets are
# routed globally, so each hold path still short of its target gets delay
# cells again: input paths at the flow's input margin, then every path into
# a register or an SRAM, since the stage's repair keeps setup 40 ps above
# its margin and leaves some of those. A pin is chosen where its setup
# slack is above TOP_GRT_HOLD_SETUP_GUARD, and its cell stays where the pin
# keeps the floor (flow/scripts/top_hold_cells.tcl). The tree step's guard
# of 45 ps let the base's input paths of run T12 take one cell each and then
# refused 78 of them, whose pins still had setup between the floor and the
# guard, so here the guard only sorts out pins that could not keep the
# floor with any cell. The new cells are placed, legalized and
# routed globally here, ahead of the detailed router.
source flow/scripts/top_hold_cells.tcl
source /opt/signoff/sdc.tcl
source flow/scripts/top_clock_procs.tcl
# The cfg_clk bridge comes first, so that setup repair and the hold cells
# see its clock as it will stay (flow/scripts/top_grt_bridge.tcl). A later
# cfg_clk takes setup from the paths that it launches into clk, so setup is
# repaired again, as the stage's own repair runs: on the routed new stages,
# outside the incremental route, which is opened after it for the
# legalizer (inside it, the repair stopped with EST-0104).
global_route -start_incremental
source flow/scripts/top_grt_bridge.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {$grt_bridge_stages > 0} {
  repair_timing_helper -setup
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
global_route -start_incremental
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set grt_input_count [hold_delay_cells [list -from [hold_input_ports]] $::env(TOP_INPUT_HOLD_CELL) \
  $::env(TOP_GRT_HOLD_SETUP_GUARD) $::env(TOP_INPUT_HOLD_SETUP_FLOOR) 0 6 grt_input_hold -global_routing]
set grt_hold_count [hold_delay_cells {} $::env(TOP_INPUT_HOLD_CELL) \
  $::env(TOP_GRT_HOLD_SETUP_GUARD) $::env(TOP_INPUT_HOLD_SETUP_FLOOR) 0 4 grt_hold -global_routing]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_cells.rpt
set_dont_use $::env(DONT_USE_CELLS)
check_placement -verbose
estimate_parasitics -global_routing
puts "Global route hold cells: $grt_input_count on input paths, $grt_hold_count on other paths"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_guides $::env(RESULTS_DIR)/route.guide
