# Top level for its timing views

# write_timing_model counts an input's driving cell into every arc, so these
# constraints name no port driver. Uncertainty and port budgets belong to the
# chip, which adds them to the views itself. scan_en and test_mode stay free,
# so the views keep the scan arcs.
set clk_period 833.333
set cfg_clk_period 1666.667
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_propagated_clock [all_clocks]

source constraints/derates.sdc
