# Power grid with rails, straps and supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# Each strap layer joins the one below it. A sixth field on a strap gives
# the cut pitch of those vias, for decks that want the cuts further apart.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch offset cut_pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $below $layer]
  } else {
    add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch $cut_pitch
  }
  set below $layer
}

# Macros with straps of their own
# The core's straps cross a narrow macro only once or twice a supply, too
# few for a macro that draws several milliwatts. Such a macro gets a grid of
# its own, whose straps replace the core's over it and join its M4 bars to
# the pin layer above.
if {[info exists ::env(PDN_MACRO_STRAPS)]} {
  foreach strap $::env(PDN_MACRO_STRAPS) {
    lassign $strap cell layer width spacing pitch offset
    define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE \
      -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_Y)]
    add_pdn_stripe -grid $cell -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $offset
    add_pdn_connect -grid $cell -layers [list M4 $layer]
    add_pdn_connect -grid $cell -layers [list $layer $::env(PDN_PIN_LAYERS)]
  }
}

# Other macros
# SRAM and register file supplies are M4 bars, joined to the M5 straps above.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
