# Timing view of the routed top at one corner, and its LEF

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses in the chip. The partitions come in
# through their own views of the same corner.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc constraints/rme_top/abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

report_clock_latency -digits 1
write_timing_model -library_name rme_top_$corner -cell_name rme_top $views/rme_top_$corner.lib
puts "Wrote $views/rme_top_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rme_top.lef
  puts "Wrote $views/rme_top.lef"
}
