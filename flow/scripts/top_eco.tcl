# rme_top post-route ECO: threshold flavours on the routed wires

# The route stage repairs on global-route parasitics. Extracted, the routed
# tops miss setup by tens of ps on a few long paths (run T9: -99.3 ps on the
# event words). This stage extracts the router's database with the sign-off
# rules and swaps threshold flavours only. The kit's three flavours of a
# cell share its layout, so no cell moves and no wire changes:
#
# * setup: cells on the worst setup paths take a faster flavour while the
#   design's worst setup slack does not fall, the setup slack short of
#   TOP_ECO_SETUP_MARGIN summed over the endpoints shrinks, and the hold
#   slack at the
#   cell's outputs stays above TOP_ECO_HOLD_MARGIN, up to
#   TOP_ECO_SETUP_MARGIN above zero;
# * hold: the data cells of register-to-register paths that miss hold by
#   less than TOP_ECO_HOLD_MARGIN take a slower flavour, the launching
#   register first, where the cell keeps TOP_ECO_HOLD_SETUP_GUARD ps of
#   setup;
# * an SRAM input that still misses hold gets its macro's clock buffer,
#   then the SRAM trunk's stages above it, a faster flavour while the
#   macro's hold rises and setup keeps;
# * the capture leaf of each register-to-register endpoint short of
#   TOP_ECO_SETUP_MARGIN, then the stages that feed only that leaf, take a
#   slower flavour where that raises setup slack without a hold miss at the
#   leaf's registers;
# * the leaf of a port register that lies more than TOP_ECO_PORT_SKEW ps
#   from its clock's mean arrival at SS or FF, and the stages and clock
#   gate in front of it that feed only it, take the flavour that moves it
#   back;
# * the clock stages of a partition copy or of the cfg_clk bridge that lies
#   more than TOP_ECO_LEVEL_SKEW ps from the clk mean at SS or FF take the
#   flavour that moves it back;
# * input paths that miss hold by the margin plus what flat timing's earlier
#   reference at FF takes get slower data cells and then a slower capture
#   register, where the path keeps TOP_ECO_INPUT_HOLD_SETUP_GUARD ps of
#   setup, and after the last setup pass down to
#   TOP_ECO_INPUT_HOLD_FINAL_GUARD ps;
# * an input register that still misses hold, with the margin that flat
#   timing's earlier reference at FF takes (TOP_PART_CLOCK_MEAN), gets its
#   leaf's own clock stages a faster flavour while its hold rises and setup
#   keeps;
# * the driver of a net with a pin over its slew limit takes a faster
#   flavour while the pin's slew falls and setup and hold keep.
#
# Sizing and buffering need a new route. The detailed router does not keep
# the wires already there (with only the touched nets' wires removed, its
# first round stood at 380,187 violations at 30%), and a new route of every
# net from the guides undid the repair: -64.1 to -134.2 ps in run T8E, and
# -99.3 to -108.9 ps in run T9E, whose layout then failed sign-off's
# routing, DRC and LVS checks. So this stage changes flavours alone.
foreach name {TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_SETUP_GUARD TOP_ECO_INPUT_HOLD_SETUP_GUARD TOP_ECO_INPUT_HOLD_FINAL_GUARD TOP_ECO_PORT_SKEW TOP_ECO_LEVEL_SKEW TOP_PART_CLOCK_MEAN} {
  if {![info exists ::env($name)]} {
    error "the ECO needs $name (flow/rme_top/rme_top.mk, config.mk)"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/scripts/top_clock_procs.tcl

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
source flow/scripts/top_eco_procs.tcl

# What the swaps may not touch
set die_before [die_box]
set bterms_before [bterm_boxes]
set macros_before [macro_places]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# The router's wires, extracted by top_eco_extract.tcl in a session that
# writes no database. The constraints come after them, so that the port
# budgets count from the mean arrival on the routed tree, as at sign-off.
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source flow/scripts/stage_setup.tcl
set register_pins [register_clock_pins]
report_state "router's database, extracted"

set setup_swaps [setup_by_flavour $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_SETUP_MARGIN) 6]
set hold_swaps [hold_by_flavour $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_HOLD_SETUP_GUARD) \
  $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_HOLD_SETUP_GUARD) 0 4]
set macro_swaps [macro_hold_by_clock_flavour $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_SETUP_MARGIN)]
set leaf_swaps [setup_by_clock_flavour $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_SETUP_MARGIN) 8]
set port_swaps [port_skew_by_flavour $::env(TOP_ECO_PORT_SKEW) $::env(TOP_ECO_HOLD_MARGIN) 12]
set level_swaps [level_skew_by_flavour $::env(TOP_ECO_LEVEL_SKEW) $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)]
# Inputs again, once the copies have moved, to the margin beyond flat
# timing's earlier reference at FF
set input_hold_margin [expr {$::env(TOP_ECO_HOLD_MARGIN) + max(0.0, [flat_reference_shift fast])}]
puts [format "ECO input paths held to %.1f ps" $input_hold_margin]
set input_cell_swaps [hold_by_flavour -1e9 $::env(TOP_ECO_HOLD_SETUP_GUARD) \
  $input_hold_margin $::env(TOP_ECO_INPUT_HOLD_SETUP_GUARD) 1 4]
set input_swaps [input_hold_by_clock_flavour $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_SETUP_MARGIN)]
# The hold steps may take setup down to zero (run TN7: +8.5 to +0.2 ps in
# this stage's reading, which has read 3 to 4 ps above sign-off's), so
# setup gets a second pass on what they left.
set setup_swaps [expr {$setup_swaps + [setup_by_flavour $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_SETUP_MARGIN) 6]}]
# Input paths still short of that margin may spend their setup down to
# TOP_ECO_INPUT_HOLD_FINAL_GUARD once the last setup repair is done, since
# nothing after this gives it back: in scratch run C9, lk_field[5] kept
# 18.9 ps of flat setup at SS with an SL capture register and missed flat
# hold at FF by 0.5 ps, and R there gives 9.8 ps and +0.7 ps.
set input_cell_swaps [expr {$input_cell_swaps + [hold_by_flavour -1e9 $::env(TOP_ECO_HOLD_SETUP_GUARD) \
  $input_hold_margin $::env(TOP_ECO_INPUT_HOLD_FINAL_GUARD) 1 4]}]
set slew_swaps [slew_by_flavour $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN)]

foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 939 "ECO added [$inst getName]"
  }
  if {[dict get $places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 941 "flavour swap moved [$inst getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  utl::error FLW 940 "ECO removed a cell"
}
if {[die_box] ne $die_before} {
  utl::error FLW 936 "ECO changed the die"
}
if {[bterm_boxes] ne $bterms_before} {
  utl::error FLW 937 "ECO changed a block pin"
}
if {[macro_places] ne $macros_before} {
  utl::error FLW 938 "ECO moved a macro or partition"
}
report_state "after $setup_swaps setup, $hold_swaps hold, $macro_swaps SRAM clock, $leaf_swaps leaf, $port_swaps port leaf, $level_swaps level, $input_cell_swaps input path, $input_swaps input leaf and $slew_swaps slew flavour swaps"

write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: wrote 5_route.odb for the finish stage"
