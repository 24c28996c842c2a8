# Arrival of clk at the registers and macros of both levels, one corner a session

set key level_clock_skew
set session_only 1
set ::env(FLAT_MODE) func
source scripts/flat_timing.tcl

# Limits
# The specification (Clocks in the layout) has the flops of both levels meet
# within 30 ps, which bounds each partition copy's mean against the top's.
set level_limit [sta::time_sta_ui 30e-12]
# Registers on port paths: the sign-off clock rule for ASAP7, 30 ps of the mean.
set port_limit [sta::time_sta_ui 30e-12]
# The specification balances cfg_clk to clk at the bridge registers but gives
# no figure, so we hold the bridge to the same 30 ps.
set bridge_limit [sta::time_sta_ui 30e-12]

# Arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc verdict {offset limit} {
  if {abs($offset) > $limit} {
    set ::failed 1
    return FAIL
  }
  return [expr {$::development ? "ESTIMATE" : "PASS"}]
}

# Register clock pins by group
# Macros count apart from the registers. Each register's arrival is kept by
# instance for the bridge and the port registers below.
set groups {}
set arrivals {}
set domains {}
foreach clock {clk cfg_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    set time [arrival $pin]
    set name [get_full_name $cell]
    dict set arrivals $name $time
    dict set domains $name $clock
    if {$clock eq "clk"} {
      dict lappend groups [level $name] $time
    } else {
      dict lappend groups cfg_clk $time
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*" *] -filter "is_clock==1"] {
  set group [expr {[level [get_full_name $pin]] eq "top" ? "top_srams" : "partition_srams"}]
  dict lappend groups $group [arrival $pin]
}
foreach group [concat top $partitions top_srams partition_srams cfg_clk] {
  if {![dict exists $groups $group]} {
    fail "no clock pins in group $group"
  }
}

# Means and spreads
set failed 0
set top_mean [mean [dict get $groups top]]
set cfg_mean [mean [dict get $groups cfg_clk]]
foreach group [concat top $partitions top_srams partition_srams cfg_clk] {
  set values [dict get $groups $group]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set offset [expr {[mean $values] - $top_mean}]
  set line [format "%s %s group %s pins %d mean %s ns spread %s ns offset %s ns" $key $corner $group \
    [llength $values] [nanoseconds [mean $values]] [nanoseconds $spread] [nanoseconds $offset]]
  if {$group in $partitions} {
    append line " limit [nanoseconds $level_limit] ns [verdict $offset $level_limit]"
  }
  puts $line
}

# Bridge between cfg_clk and clk
# The registers at either end of a timed path from one clock to the other
set bridge {clk {} cfg_clk {}}
foreach {from to} {cfg_clk clk clk cfg_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $arrivals $name]} {
        dict set bridge [dict get $domains $name] $name [dict get $arrivals $name]
      }
    }
  }
}
if {![dict size [dict get $bridge clk]] || ![dict size [dict get $bridge cfg_clk]]} {
  fail "no registers found at the bridge"
}
set clk_side [mean [dict values [dict get $bridge clk]]]
set cfg_side [mean [dict values [dict get $bridge cfg_clk]]]
set offset [expr {$cfg_side - $clk_side}]
puts [format "%s %s bridge cfg_clk %d registers mean %s ns clk %d registers mean %s ns offset %s ns limit %s ns %s" \
  $key $corner [dict size [dict get $bridge cfg_clk]] [nanoseconds $cfg_side] \
  [dict size [dict get $bridge clk]] [nanoseconds $clk_side] [nanoseconds $offset] \
  [nanoseconds $bridge_limit] [verdict $offset $bridge_limit]]

# Registers on port paths
# Each is held against the mean of its own clock at the top, from which the
# port budgets count.
set inputs [get_ports -filter "direction == input" {lk_* s_axi_*}]
set outputs [get_ports -filter "direction == output" {res_* s_axi_* irq ev_*}]
set ports {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[$pin instance] eq "NULL"} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $arrivals $name]} {
    set reference [expr {[dict get $domains $name] eq "clk" ? $top_mean : $cfg_mean}]
    dict set ports $name [expr {[dict get $arrivals $name] - $reference}]
  }
}
if {![dict size $ports]} {
  fail "no registers found on port paths"
}
set worst [lindex [lsort -real -decreasing -index 1 [lmap {name offset} $ports { list $name [expr {abs($offset)}] }]] 0]
set offset [dict get $ports [lindex $worst 0]]
puts [format "%s %s port registers %d worst %s offset %s ns limit %s ns %s" $key $corner [dict size $ports] \
  [lindex $worst 0] [nanoseconds $offset] [nanoseconds $port_limit] [verdict $offset $port_limit]]

# Verdict
if {$failed} {
  puts "$key: FAIL"
  exit 1
}
if {$development} {
  puts "$key: ESTIMATE, development mode, not a pass"
} else {
  puts "$key: PASS"
}
