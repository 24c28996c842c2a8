# Mean clock latency of the routed partition's registers, one corner a session
foreach name {PART_NETLIST PART_SPEF CORNER PLATFORM_LIB_DIR OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "part_clock_mean: $name not set"
    exit 2
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  puts "part_clock_mean: corner $corner unknown"
  exit 2
}
set lib_dir $::env(PLATFORM_LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(PART_NETLIST)
link_design rme_part
read_spef $::env(PART_SPEF)
create_clock -name clk -period 833.333 [get_ports clk]
set_propagated_clock [all_clocks]

# Each register's arrival midway between early and late, as the port
# budgets and make level-skew count it; macros are left out, as there.
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  incr count
}
if {$count == 0} {
  puts "part_clock_mean: no registers on clk"
  exit 1
}
set mean [expr {$sum / $count}]
set out [open $::env(OUT) w]
puts $out [format "%s\t%d\t%.2f" $corner $count $mean]
close $out
puts [format "part_clock_mean %s registers %d mean %.2f ps" $corner $count $mean]
