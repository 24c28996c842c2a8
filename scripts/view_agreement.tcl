# Top on the partition views against flat timing at the partition inputs, one corner a run

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set key view_agreement
set corner [setting FLAT_CORNER SS]
set session [setting VIEW_SESSION ""]
set partitions {u_part0 u_part1 u_part2 u_part3}

# The verdict of a check that cannot run
proc fail {reason} {
  puts "$::key: $reason"
  puts "$::key: FAIL"
  exit 1
}

if {$corner ni {SS FF} || $session ni {"" views flat}} {
  fail "corner $corner or session $session unknown"
}
if {[setting FLAT_DEVELOPMENT 0]} {
  fail "development inputs are estimates, the check needs the sign-off outputs"
}

# Flat, set up by flat_timing
if {$session eq "flat"} {
  set session_only 1
  set ::env(FLAT_MODE) func
  source scripts/flat_timing.tcl
}

# Top on the views
if {$session eq "views"} {
  set top_netlist [setting FLAT_TOP_NETLIST build/signoff/rme_top/layout/final.v]
  set top_spef [setting FLAT_TOP_SPEF_$corner build/signoff/rme_top/parasitics/$corner.spef]
  set view_lib [setting VIEW_LIB_$corner build/rme_part/abstract/rme_part_[dict get {SS slow FF fast} $corner].lib]
  set lib_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_256x34 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # As in flat_timing, the parasitics are read again after the constraints.
  read_liberty $view_lib
  read_verilog $top_netlist
  link_design rme_top
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc constraints/rme_top/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $top_spef
}

# Worst slack over a pin's probes in ps, or none
proc slack {probes delay} {
  set values {}
  foreach probe $probes {
    set value [get_property $probe slack_$delay]
    if {$value ne "INF"} {
      lappend values [expr {[sta::time_ui_sta $value] * 1e12}]
    }
  }
  return [expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "none"}]
}

# Slack at every data input of every copy
# In flat, the probes are the pin's loads inside the partition.
if {$session ne ""} {
  # Paths from input ports are cut in both sessions. Their budgets refer to
  # the mean register arrival, which in flat includes the partitions' flops.
  set_false_path -from [all_inputs -no_clocks]

  # Reconvergence credit is off in both sessions. With it, the slack that
  # OpenSTA keeps at a pin inside a partition is not that of the worst path
  # through it (17 ps above it at u_part3/rst_n, hold, SS), and a path search
  # per pin takes 7 s. Paths that start in the top or in another copy get
  # the same credit in both sessions.
  set ::sta_crpr_enabled 0

  foreach pin [get_pins [lmap copy $partitions {set copy $copy/*}]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    set probes [list $pin]
    if {$session eq "flat"} {
      set probes [lmap load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_property $load is_hierarchical]} continue
        set load
      }]
    }
    if {![llength [concat {*}[lmap probe $probes {get_property $probe clocks}]]]} {
      puts "$key slack $name [slack $probes max] [slack $probes min]"
    }
  }
  puts "$key $session done"
  exit 0
}

# Both sessions, one after the other
# A session that stops on an error never prints its last line.
proc run_session {session} {
  set ::env(VIEW_SESSION) $session
  set start [clock seconds]
  set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] \
    -exit [info script] 2>@1} output]
  puts "$::key $::corner $session session [expr {[clock seconds] - $start}] s"
  set lines [split $output "\n"]
  if {$failed || "$::key $session done" ni $lines} {
    puts [join [lrange $lines end-5 end] "\n"]
    fail "$session session did not finish"
  }
  foreach line $lines {
    if {[regexp "^$::key slack (\\S+) (\\S+) (\\S+)\$" $line -> pin setup hold]} {
      dict set slacks $pin [list $setup $hold]
    }
  }
  if {![info exists slacks]} {
    fail "no partition pins in the $session session"
  }
  return $slacks
}
set views [run_session views]
set flat [run_session flat]

# Views minus flat, positive where the views are optimistic
# A pin that is missing in one session has no path there, like the view's
# supply pins, which the flat netlist does not have.
set tolerance 8.0
set failed 0
foreach {check index} {setup 0 hold 1} {
  set differences {}
  set problems {}
  foreach pin [lsort -unique [concat [dict keys $views] [dict keys $flat]]] {
    lassign [lmap side [list $views $flat] {
      expr {[dict exists $side $pin] ? [lindex [dict get $side $pin] $index] : "none"}
    }] view_slack flat_slack
    set text "$pin views $view_slack flat $flat_slack ps"
    if {"none" ni [list $view_slack $flat_slack]} {
      set difference [expr {$view_slack - $flat_slack}]
      lappend differences [list $difference $pin]
      if {abs($difference) > $tolerance} {
        lappend problems [list [expr {abs($difference)}] $text]
      }
    } elseif {$view_slack ne $flat_slack} {
      lappend problems [list 1e9 $text]
    }
  }
  set count [llength $differences]
  if {!$count} {
    lappend problems {0 "no register-launched path in either session"}
  }

  # Zero stands in at both ends, so the figures read 0 where no pin is on that side.
  set differences [lsort -real -index 0 [linsert $differences 0 {0.0 none}]]
  lassign [lindex $differences 0] low low_pin
  lassign [lindex $differences end] high high_pin
  puts [format "%s %s %s %d pins, views optimistic by up to %.2f ps, pessimistic by up to %.2f ps,\
    worst %s, %d failing (limit %.0f ps) %s" $key $corner $check $count $high [expr {0.0 - $low}] \
    [expr {-$low > $high ? "$low_pin [format %+.2f $low] ps" : "$high_pin [format %+.2f $high] ps"}] \
    [llength $problems] $tolerance [expr {[llength $problems] ? "FAIL" : "PASS"}]]
  foreach problem [lrange [lsort -real -decreasing -index 0 $problems] 0 4] {
    puts "  [lindex $problem 1]"
  }
  set failed [expr {$failed || [llength $problems]}]
}

# Verdict
if {$failed} {
  puts "$key: FAIL"
  exit 1
}
puts "$key: PASS"
