# Ahead of global routing

source flow/scripts/top_align_partitions.tcl

# Clock nets without non-default rules
# The tree builder gives each tree's root nets a rule of double spacing. On
# the clean rebuild of run S1, the incremental global route of the repairs
# stopped on two such nets, both tops, with GRT-0183 (heap underflow in the
# 3D maze route: clknet_0_u_cfg.cmd_clk, clknet_0_u_cfg.g_word[0].data_clk),
# and the estimator then with EST-0104. The nets are routed with the
# default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Clock nets taken off their non-default rules: $ruled"
