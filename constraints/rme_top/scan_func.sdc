# Scan chains through the partitions, with scan off

# Each scan input of a partition feeds only the SI pin of a scan flop whose
# SE comes from scan_en alone, and each scan output comes from a chain's last
# flop through buffers (make scan-paths, on the routed partition). With
# scan_en held low these flops take D, so no value on the chain pins matters
# in this mode. The partitions' views time the pins regardless, over up to
# 400 um from the chain pins under the column, so the paths into and out of
# the partitions' chains get two core cycles. Both ends are clk.
set partition_scan_in [get_pins {u_part*/scan_in*}]
set partition_scan_out [get_pins {u_part*/scan_out*}]

# into the partitions' chains, two cycles
set_multicycle_path -setup 2 -to $partition_scan_in
# hold stays at the launching edge
set_multicycle_path -hold 1 -to $partition_scan_in

# out of the partitions' chains, two cycles
set_multicycle_path -setup 2 -through $partition_scan_out
# hold stays at the launching edge
set_multicycle_path -hold 1 -through $partition_scan_out
