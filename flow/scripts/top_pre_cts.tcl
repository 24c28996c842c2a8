# Macro clock pins off the net before the tree is built

# The tree builder puts SRAMs and partitions on a macro tree of their own and
# delays the whole register tree to match the partitions' insertion delay,
# which cost 175 ps of delay buffers at the root in run T3. We take the SRAM
# and partition clock pins off here. POST_CTS_TCL hangs the SRAM pins on the
# register tree and gives the partitions a trunk of their own from the pin.
set ::macro_clock_pins {}
set ::partition_clock_pins {}
foreach master_name [concat $::env(TOP_SRAM_MASTERS) rme_part] {
  foreach inst [get_cells -quiet -filter "ref_name == $master_name" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set entry [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      if {$master_name eq "rme_part"} {
        lappend ::partition_clock_pins $entry
      } else {
        lappend ::macro_clock_pins $entry
      }
      $iterm disconnect
    }
  }
}
puts "Took [llength $::macro_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins off the clock nets"
