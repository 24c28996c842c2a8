# Input hold by delay cells, after the tree step's repair
# The repair stops short on the west port registers. Their hold at FF has to
# cover the flow's input hold margin and its hold margin, and the repair
# keeps every path 40 ps above the setup margin, which together leave it no
# room on the lookup inputs: in run T10, lk_field_q[57] missed hold by
# 32.8 ps at FF once routed with 107 ps of setup to spare at SS. Each input
# path that still misses hold gets a delay cell a round
# (flow/scripts/top_hold_cells.tcl), where setup keeps the guard. The global
# route step does the same again on routed clock wires
# (flow/scripts/top_grt_hold.tcl).
source flow/scripts/top_hold_cells.tcl
set input_hold_count [hold_delay_cells [list -from [hold_input_ports]] $::env(TOP_INPUT_HOLD_CELL) \
  $::env(TOP_INPUT_HOLD_SETUP_GUARD) $::env(TOP_INPUT_HOLD_SETUP_FLOOR) 0 6 input_hold -placement]
puts "Input hold: $input_hold_count delay cells on input paths"
