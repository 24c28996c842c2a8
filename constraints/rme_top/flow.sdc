# Top level for the layout flow

# Functional clocks with scan_en and test_mode left free, so that repair
# also sees the shift paths and the clock gates' test inputs.
set clk_period 833.333
set cfg_clk_period 1666.667

# scan_en and test_mode switch only in shift, at the tester's 10 ns clocks.
# Timed here at the functional clock, they get the whole period.
set scan_control_delay 0

# Scan chain ports at the functional clock, with the share of func
set scan_share 0.3

# Input hold is repaired 40 ps early. The port registers' clock comes down
# long branches to the west strip, and once routed their arrival at FF lay up
# to 40 ps after the mean that sign-off measures the input budgets from, where
# the flow had them 10 ps ahead (run T7: lk_field[35] -29.9 ps). At 25 ps,
# run T9 still missed by 21.1 ps at FF (lk_field[23]), with 41.6 ps of setup
# to spare at SS on the same inputs. The post-route ECO reads the routed
# tree as sign-off does, and sets the margin to 0 in TOP_INPUT_HOLD_MARGIN.
if {[info exists ::env(TOP_INPUT_HOLD_MARGIN)]} {
  set input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
} else {
  set input_hold_margin 40
}

source constraints/rme_top/common.sdc
source constraints/rme_top/scan_func.sdc

# Scan controls into the partitions
# Both sign-off modes hold scan_en and test_mode by case analysis, and they
# change only between shift and capture, with the clocks stopped. Their pins
# sit at the column's south end, up to 350 um from P3's pins, so we give the
# paths into the partitions two core cycles here and keep repair from
# buffering them for a period that they never meet. Both ends are clk.
set partition_scan_pins [get_pins {u_part*/scan_en u_part*/test_mode}]
set_multicycle_path -setup 2 -from [get_ports {scan_en test_mode}] -to $partition_scan_pins
set_multicycle_path -hold 1 -from [get_ports {scan_en test_mode}] -to $partition_scan_pins
