# Clock arrival at the top's registers, its port registers and the partition pins

# The first corner loaded is the one reported. Arrivals are the late rise.
set report_corner [lindex $::env(CORNERS) 0]
set clk_mean [mean_clock_arrival clk $report_corner]
set cfg_mean [mean_clock_arrival cfg_clk $report_corner]

proc arrival_spread {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  if {![llength $arrivals]} {
    return [list 0 0 0]
  }
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Registers of each clock
foreach clock {clk cfg_clk} mean [list $clk_mean $cfg_mean] {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  lassign [arrival_spread $pins] count early late
  puts [format "Clock %-7s at %s: mean %.1f ps, registers from %.1f to %.1f ps, spread %.1f ps over %d pins" \
    $clock $report_corner $mean $early $late [expr {$late - $early}] $count]
}
puts [format "cfg_clk mean against clk mean: %+.1f ps" [expr {$cfg_mean - $clk_mean}]]

# Port registers on the lookup link and the event stream
set port_registers {}
foreach path [find_timing_paths -from [get_ports lk_*] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  set inst [get_cells -of_objects [get_property $path endpoint]]
  lappend port_registers {*}[get_pins -of_objects $inst -filter "is_clock==1"]
}
foreach path [find_timing_paths -to [get_ports {res_* ev_*}] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  # Such a path starts at the register's QN, so the clock pin is taken
  # from the register's cell, as in the tree step's port list.
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} continue
  set inst [get_cells -of_objects $start]
  if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
    lappend port_registers {*}[get_pins -of_objects $inst -filter "is_clock==1"]
  }
}
set port_registers [lmap entry [lsort -unique -index 0 [lmap pin $port_registers { list [get_full_name $pin] $pin }]] { lindex $entry 1 }]
set worst 0
foreach pin $port_registers {
  set offset [expr {[get_property $pin arrival_max_rise] - $clk_mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin [get_full_name $pin]
  }
}
if {[llength $port_registers]} {
  puts [format "Port registers: %d, farthest from the clk mean %+.1f ps at %s" \
    [llength $port_registers] $worst $worst_pin]
}

# Partition clock pins
# A partition's flops see the pin's arrival plus its own insertion delay,
# taken here as the middle of its view's shortest and longest clock path.
source flow/scripts/top_clock_procs.tcl
lassign [partition_insertion $report_corner] shortest longest insertion
puts [format "Partition insertion delay at %s: %.1f to %.1f ps, middle %.1f ps" \
  $report_corner $shortest $longest $insertion]
foreach inst [get_cells -filter "ref_name == rme_part" *] {
  set pin [get_pins -of_objects $inst -filter "is_clock==1"]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "  %-20s pin %6.1f ps, flops %6.1f ps, %+6.1f ps from the clk mean" [get_full_name $pin] \
    $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $clk_mean}]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
