# Search partition for its timing views

# write_timing_model counts an input's driving cell into every arc, so these
# constraints name no port driver. Uncertainty and port budgets belong to the
# top, which adds them to the views itself. scan_en and test_mode stay free,
# so the views keep the scan arcs that the top's shift mode times.
set clk_period 833.333
create_clock -name clk -period $clk_period [get_ports clk]
set_propagated_clock [all_clocks]

# The top's partition clock buffers give 9 to 15 ps at the clk pins. Data
# inputs get their slews in the view's check tables.
set_input_transition 12 [get_ports clk]

source constraints/derates.sdc
