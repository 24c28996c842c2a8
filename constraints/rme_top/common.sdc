# Top-level constraints of every mode, read after the mode's settings

# Clocks
# The chip's clock unit divides clk by two to make cfg_clk, and every rising
# edge of cfg_clk meets one of clk. Both start at zero, so paths between them
# are timed as synchronous paths.
create_clock -name clk -period $clk_period \
  -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period \
  -waveform [list 0 [expr {$cfg_clk_period / 2.0}]] [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/environment.sdc

# Resets
# Both reset pins are asserted asynchronously and reach only the clear pins
# of their synchronizers, so we bound that wire to one core cycle instead of
# clocking it.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] $clk_period
# A clear has no hold check against an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
if {![info exists scan_control_delay]} {
  set scan_control_delay [expr {0.6 * $clk_period}]
}
if {![info exists scan_share]} {
  set scan_share 0.6
}
if {![info exists input_hold_margin]} {
  set input_hold_margin 0
}

# Lookup link, west edge
set_input_delay {*}$core -max 540 [get_ports lk_*]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] [get_ports lk_*]
set_output_delay {*}$core -max 540 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# Event stream, east edge
set_output_delay {*}$core -max 330 [get_ports ev_*]
set_output_delay {*}$core -min 0 [get_ports ev_*]

# AXI4-Lite slave and interrupt, north edge
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$config -max 830 $axi_inputs
set_input_delay {*}$config -min [expr {-$input_hold_margin}] $axi_inputs
set_output_delay {*}$config -max 830 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Scan controls and chains, south edge
# Chains 0 to 14 hold clk flops and chain 15 the cfg_clk flops. In shift the
# tester gets 60% of the period of each chain's clock. A mode can set a
# smaller share in scan_share.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $scan_control_delay $scan_controls
set_input_delay {*}$core -min 0 $scan_controls

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$scan_share * $clk_period}] $core_scan_in
set_input_delay {*}$core -min [expr {-$input_hold_margin}] $core_scan_in
set_output_delay {*}$core -max [expr {$scan_share * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$config -max [expr {$scan_share * $cfg_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$config -min [expr {-$input_hold_margin}] [get_ports {scan_in[15]}]
set_output_delay {*}$config -max [expr {$scan_share * $cfg_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]
