# Top level, functional mode

set clk_period 833.333
set cfg_clk_period 1666.667

# With scan off, the scan muxes take D, the clock gates follow their enables
# and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Scan chains carry no data with scan off, yet the partitions' views time
# scan_in without regard to scan_en. The pins sit on the south edge under
# each partition, 140 um from its scan inputs on the north edge, so the
# chain ports get 30% of the period in this mode.
set scan_share 0.3

source constraints/rme_top/common.sdc
