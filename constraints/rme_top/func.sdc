# Top level, functional mode

set clk_period 833.333
set cfg_clk_period 1666.667

# With scan off, the scan muxes take D, the clock gates follow their enables
# and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Scan chains carry no data with scan off, and the chain ports get 30% of
# the period in this mode.
set scan_share 0.3

source constraints/rme_top/common.sdc
source constraints/rme_top/scan_func.sdc
