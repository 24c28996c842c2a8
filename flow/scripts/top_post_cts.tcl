# Clock edits, constraints against the built tree, setup and hold repair

set block [ord::get_db_block]

# Clock edits, then the constraints again
# The constraints time each port from the register nearest the mean clock
# arrival (at_mean_arrival), chosen when they are read, and write_sdc carries
# that register into the global route stage. An input delay with a
# reference pin cannot be replaced in OpenSTA, so they are read once, after
# every clock edit. In run T12 they came before the port register branches
# (flow/scripts/top_clock_ports.tcl), which then moved the chosen register,
# u_engine.read_uncorrectable, to 19.9 ps after the mean at SS by the end of
# this step and 28.4 ps at global route: the flow read the lookup inputs'
# setup about 60 ps worse than sign-off and refused 75 of 79 of them their
# hold cells. The port branches find their registers by timing paths, on
# the placement stage's constraints, whose ports have no reference pin.
# ORFS has dropped SDC_FILE by now.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source flow/scripts/top_clock_balance.tcl
detailed_placement
estimate_parasitics -placement
source flow/scripts/top_clock_ports.tcl
detailed_placement
estimate_parasitics -placement
# The partition copies again, on the mean that the port branches left
balance_partition_copies {*}$::partition_copy_balance
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach {name pin} [array get ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $name -> clock label
  set offsets [lmap corner {slow fast} {
    format %+.1f [expr {[clock_arrival_at $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
  }]
  puts "Port budgets of $clock from $label, [join $offsets { and }] ps from the mean at SS and FF"
}
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# The platform bars the delay cells with every *xp* cell. We free them for
# this repair alone, since the SRAM inputs want about 50 ps of hold.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper
source flow/scripts/top_input_hold.tcl
set_dont_use $::env(DONT_USE_CELLS)
# Long signal nets
# Nets between the spine and the west column run about 200 um. The repair at
# global route judged them within the slew limit, but the router took some
# on the lower layers: 366 ps at place4694/A and 341 ps at wire6348/A at SS
# in run TN5 (limit 320), 362 ps at wire5304/A in run T10. Each net longer
# than TOP_MAX_WIRE_LENGTH gets repeaters here, whichever layer it ends on,
# and the repeaters go to rows off the partitions.
# The port balance destroys idle clock buffers behind the estimator's back,
# so the wires are estimated again first (else EST-0104).
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
puts "Moved [move_off_partitions] cells off the partitions"
# Hold delay cells keep a site free on each side. In run T7 the repair put
# 94 of them, with 147 BUFx2, into a 14 um square at the column's north end
# (69% dense), where detailed routing left two shorts and two spacing
# markers.
set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells $::env(HOLD_DELAY_CELLS)] { get_name $cell }]] \
  -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Clock arrival at the registers and the partition pins
source flow/scripts/top_clock_report.tcl
