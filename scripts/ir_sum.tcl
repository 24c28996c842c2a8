# Static drop of partition and top added per rail, against the whole budget

package require json

set key ir_sum
set limit 3.0

proc fail {reason} {
  puts "$::key: $reason"
  puts "$::key: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Worst drop of each rail from one level's sign-off report, in percent
proc rail_drops {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set source [open $file]
  set report [::json::json2dict [read $source]]
  close $source
  if {![dict exists $report checks ir items]} {
    fail "no ir check in $file"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
      fail "drop of $rail not understood in $file: [dict get $item text]"
    }
    dict set drops $rail $percent
  }
  foreach rail {VDD VSS} {
    if {![dict exists $drops $rail]} {
      fail "no drop of $rail in $file"
    }
  }
  return $drops
}

set part [rail_drops [setting IR_PART_REPORT build/signoff/rme_part/report.json]]
set top [rail_drops [setting IR_TOP_REPORT build/signoff/rme_top/report.json]]

# Worst points of both levels added, which can only overstate the drop
set failed 0
foreach rail {VDD VSS} {
  set sum [expr {[dict get $part $rail] + [dict get $top $rail]}]
  set verdict [expr {$sum > $limit ? "FAIL" : "PASS"}]
  if {$sum > $limit} {
    set failed 1
  }
  puts [format "%s %s partition %.3f %% top %.3f %% sum %.3f %% (at most %.1f) %s" $key $rail \
    [dict get $part $rail] [dict get $top $rail] $sum $limit $verdict]
}
if {$failed} {
  puts "$key: FAIL"
  exit 1
}
puts "$key: PASS"
