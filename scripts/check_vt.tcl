# Share of SLVT cells in a level's database, against the specification's 35%

read_db $::env(ODB)
set limit 35.0
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

# Every standard cell has a flavour, so a cell without one is an unread name.
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$other > 0 || $cells == 0} {
  puts "slvt_share: FAIL, $other cells of no known flavour among [expr {$cells + $other}]"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt_share: %.1f%% SLVT, %.1f%% LVT, %.1f%% RVT of %d cells (limit %.0f%%)" $share \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] $cells $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
