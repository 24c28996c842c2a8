# Timing view of the routed partition at one corner, and its LEF

# Each view is written in a session with only its own corner loaded. With
# both loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top.
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc constraints/rme_part/abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

report_clock_latency -digits 1
set view $views/rme_part_$corner.lib
file delete $view
write_timing_model -library_name rme_part_$corner -cell_name rme_part $view.raw

# Input checks by input slew
# write_timing_model sets the derates aside, times every input from an ideal
# edge and writes its setup and hold checks as scalars. Behind a long top
# wire the hold buffers on our inputs are several hundred ps slower than that,
# so we time the checks again, derated, at each input slew of the table, and
# the view gets these tables in place of the scalars.
set input_slews {5 10 20 40 80 160 320 640 1280}
set file [open $view.raw]
set lines [split [read $file] \n]
close $file
file delete $view.raw

set checked {}
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    dict set checked $pin 1
  }
}
set ports [lmap name [dict keys $checked] { get_ports $name }]
set period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk $ports

# Margins as write_timing_model counts them, from the worst slack at the port.
# The input delay has no clock path, so no CRPR makes the port's slack differ
# from its worst path's.
set margins {}
foreach slew $input_slews {
  set_input_transition $slew $ports
  foreach port $ports {
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      dict lappend margins [get_full_name $port],setup,$rf [format %.5f [expr {$period - $setup}]]
      dict lappend margins [get_full_name $port],hold,$rf [format %.5f [expr {-$hold}]]
    }
  }
}

# The kit's cells allow 320 ps at every input. The view's pins get the same
# limit, so the top's slew check covers the nets into the partition.
set max_transition 320
set text {}
set template ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$template eq "" && [string match "  lu_table_template(*" $line]} {
    set template input_slew_check
    lappend text "  lu_table_template($template) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $input_slews {, }]\");" \
      "  \}"
  }
  regexp {^\s*(pin|bus)\("(.+)"\)} $line -> group pin
  regexp {timing_type : (setup|hold)_rising;} $line -> check
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && $group eq "pin" &&
      [get_property [get_ports $pin] direction] eq "input"} {
    lappend text $line "${indent}max_transition : $max_transition;"
    continue
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]} {
    set values [dict get $margins $pin,$check,$rf]
    if {![regexp {^\s*values\("[-0-9.e]+"\);$} [lindex $lines [incr index]]] ||
        [lsearch -not -regexp $values {^-?[0-9]{1,6}\.[0-9]+$}] >= 0} {
      error "no $check margin for $pin $rf at every input slew"
    }
    lappend text "$indent${rf}_constraint($template) \{" "$indent  values(\"[join $values {, }]\");"
    continue
  }
  lappend text $line
}
if {$template eq ""} {
  error "no table template in the model of $view"
}
set file [open $view w]
puts -nonewline $file [join $text \n]
close $file
puts "Wrote $view"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rme_part.lef
  puts "Wrote $views/rme_part.lef"
}
