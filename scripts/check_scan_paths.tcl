# Scan inputs of the partition against its functional constraints

# The top gives the paths through the partitions' scan pins two cycles in
# its functional mode. That holds only while each scan input feeds nothing
# but the SI pin of a flop whose scan enable is held low, and each scan
# output is driven by a chain's flop alone, which this check shows on the
# routed netlist.
set key scan_paths

proc fail {reason} {
  puts "$::key: $reason"
  puts "$::key: FAIL"
  exit 1
}

set netlist $::env(SCAN_NETLIST)
set constraints $::env(SCAN_SDC)
foreach file [list $netlist $constraints] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[catch {
  read_verilog $netlist
  link_design rme_part
  read_sdc $constraints
} message]} {
  fail "design not read: $message"
}

set inputs [get_ports -quiet scan_in*]
set outputs [get_ports -quiet scan_out*]
if {![llength $inputs] || ![llength $outputs]} {
  fail "no scan ports in $netlist"
}

# Paths from the scan inputs
# Each must end at the SI pin of a scan flop, through buffers or inverters
# only, and that flop's SE pin must be driven from the scan enable alone, so
# that with it held low the flop takes D whatever SI carries.
set control [get_ports $::env(SCAN_CONTROL)]
set flops 0
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set flop [$end instance]
  if {![string match SDF* [get_property $flop ref_name]] || [get_name [$end port]] ne "SI"} {
    fail "[get_full_name [get_property $path startpoint]] reaches [get_full_name $end], not a scan flop's SI"
  }
  foreach point [lrange [get_property $path points] 1 end-1] {
    set through [get_property [[get_property $point pin] instance] ref_name]
    if {![regexp {^(BUF|HB|INV)} $through]} {
      fail "[get_full_name $end] is reached through a $through"
    }
  }
  set enable [get_pins [get_full_name $flop]/SE]
  set sources [get_fanin -to $enable -startpoints_only -flat]
  if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne [get_full_name $control]} {
    fail "[get_full_name $enable] is driven from [lmap source $sources { get_full_name $source }]"
  }
  incr flops
}
if {$flops != [llength $inputs]} {
  fail "$flops scan flops reached from [llength $inputs] scan inputs"
}
puts "$key inputs [llength $inputs] each to one scan flop's SI, whose SE comes from [get_full_name $control] alone"

# Each scan output from a chain's last flop, through buffers or inverters only
foreach port $outputs {
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no timed path to [get_full_name $port]"
  }
  set start [get_property [lindex $paths 0] startpoint]
  set flop [$start instance]
  set cell [get_property $flop ref_name]
  if {![string match SDF* $cell]} {
    fail "[get_full_name $port] starts at [get_full_name $start], a $cell and not a scan flop"
  }
  foreach point [lrange [get_property [lindex $paths 0] points] 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [$pin instance] eq $flop} {
      continue
    }
    set through [get_property [$pin instance] ref_name]
    if {![regexp {^(BUF|HB|INV)} $through]} {
      fail "[get_full_name $port] passes [get_full_name $pin], a $through"
    }
  }
}
puts "$key outputs [llength $outputs] each from a scan flop through buffers or inverters"

puts "$key: PASS"
