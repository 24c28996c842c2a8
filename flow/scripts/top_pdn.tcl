# rme_top power grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Column and spine
# The rails carry most of the drop in the dense spine, so the M5 straps stand
# twice as close as in the partition.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps over the whole die
# M7 is also the only signal layer over the partitions, and its straps take
# a fifth of it there. M8 and M9 carry power only, so they stand as close as
# their spacing rule allows: at a pitch of 10.8 um they left a static drop of
# 4 to 6% in the column (run T5), since every upper layer has 0.4 ohm a square.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Vias
# Stock via arrays between M6 and M7 and between M8 and M9 break the deck's
# cut spacing, so those connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, joined by the top's M7 straps.
define_pdn_grid -name partitions -macro -cells rme_part -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Action SRAM and counter files
# Their supply pins are M4 rails across the macro, reached by M5 straps. The
# counter files draw the most current in the column, so like the partition's
# leaf register file they get a strap every 1.08 um.
define_pdn_grid -name action_sram -macro -cells fakeram7_256x34 \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid action_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid action_sram -layers {M4 M5}
add_pdn_connect -grid action_sram -layers {M5 M6}

define_pdn_grid -name counter_files -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid counter_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid counter_files -layers {M4 M5}
add_pdn_connect -grid counter_files -layers {M5 M6}
