# rme_top floorplan: partitions, west column, regions, pins and blockages

# Scan flops
# The swap makes each flop anew, so it comes before anything holds them.
source flow/scripts/scan_swap.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set column_x1 [expr { $core_x0 + $::env(TOP_COLUMN_WIDTH) }]
set strip_x1 [expr { $core_x0 + $::env(TOP_PORT_STRIP) }]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

# Partitions
# P0 to P3 stand in one row along the south edge, P0 a channel away from the
# column, so that the column's traffic can turn into the spine beside P0.
set partitions [instances_of rme_part]
if { [llength $partitions] != 4 } {
  error "expected four rme_part instances, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
lassign [size_of [lindex $partitions 0]] part_width part_height
set part_y1 [expr { $core_y0 + $part_height }]

# Their origins sit on the 0.432 um grid counted from the die's origin, where
# the partitions' own M5 tracks meet the top's.
set part_x0 [expr { ceil(($column_x1 + $::env(TOP_CHANNEL_WIDTH)) / 0.432 - 1e-9) * 0.432 }]
set index 0
foreach inst $partitions {
  set x [expr { $part_x0 + $index * $::env(TOP_PART_PITCH) }]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
  incr index
}
set part3_x1 [ord::dbu_to_microns [[[lindex $partitions 3] getBBox] xMax]]
puts [format "partitions from y %.3f to %.3f, %.3f um of slack east of P3" \
  $core_y0 $part_y1 [expr { $core_x1 - $part3_x1 }]]

# Column macros
# Two macro columns face west, each behind a lane for the logic at its pins.
# The counter files stand two by two in the south, the action SRAM above the
# western pair, and the north end of the column is left to the AXI slave.
set regfiles [instances_of fakeregfile_128x64]
set srams [instances_of fakeram7_256x34]
if { [llength $regfiles] != 4 || [llength $srams] != 1 } {
  error "expected four counter files and one action SRAM"
}
set sram [lindex $srams 0]
lassign [size_of $sram] sram_width sram_height
lassign [size_of [lindex $regfiles 0]] regfile_width regfile_height

set west_x [snap_down [expr { $strip_x1 + $::env(TOP_PIN_LANE) }] 0.054]
set west_width [expr { max($sram_width, $regfile_width) }]
set east_x [snap_down [expr { $west_x + $west_width + $::env(TOP_PIN_LANE) }] 0.054]
set upper_y [expr { $core_y0 + $regfile_height + 2 * $halo_y }]
place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $west_x $core_y0]
place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $west_x $upper_y]
place_macro -macro_name [[lindex $regfiles 2] getName] -location [list $east_x $core_y0]
place_macro -macro_name [[lindex $regfiles 3] getName] -location [list $east_x $upper_y]

set sram_y [expr { $upper_y + $regfile_height + 2 * $halo_y }]
place_macro -macro_name [$sram getName] -location [list $west_x $sram_y]
set sram_y1 [expr { $sram_y + $sram_height }]
set north_y [expr { $sram_y1 + $halo_y }]

# Regions
proc fence { name x0 y0 x1 y1 insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    lassign [size_of $inst] width height
    set area [expr { $area + $width * $height }]
  }
  puts [format "region %s: %d cells, %.1f um2 in %.1f um2" $name [llength $insts] $area \
    [expr { ($x1 - $x0) * ($y1 - $y0) }]]
}

proc db_insts { cells } {
  set insts {}
  foreach cell $cells {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return $insts
}

# Port registers
# The west budgets leave about 268 ps from pin to register, so the first and
# last registers of the lookup path are fenced into a strip on the west edge.
set port_registers [concat \
  [get_fanout -from [get_ports lk_*] -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports res_*] -startpoints_only -only_cells -flat]]
fence port_registers $core_x0 $core_y0 $strip_x1 $core_y1 [db_insts $port_registers]

# Logic of a block
# The named registers of a block, then its logic backwards from them as long
# as every load of a cell already belongs to the block. Registers that are
# only held, not followed, bring no logic along.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

proc block_cells { followed held allowed_ports registers } {
  set members {}
  foreach pattern [concat $followed $held] {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match $pattern [$inst getName]] } {
        dict set members $inst 1
      }
    }
  }
  set queue {}
  foreach pattern $followed {
    foreach inst [dict keys $members] {
      if { [string match $pattern [$inst getName]] } {
        lappend queue $inst
      }
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if { ![$source isOutputSignal] || [dict exists $members $driver] \
          || [dict exists $registers $driver] || [[$driver getMaster] isBlock] } {
          continue
        }
        set exclusive 1
        foreach output [$driver getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $members [$load getInst]] } {
              set exclusive 0
            }
          }
          foreach port [[$output getNet] getBTerms] {
            if { [$port getName] ni $allowed_ports } {
              set exclusive 0
            }
          }
        }
        if { $exclusive } {
          dict set members $driver 1
          lappend queue $driver
        }
      }
    }
  }
  return [dict keys $members]
}

# AXI slave
# At the column's north end, under its pins. Cells that join no region, such
# as port, repair and clock buffers, are legalized outside every region, so a
# lane stays free beside the strip.
set axi_ports {irq}
foreach port [get_ports s_axi_*] {
  lappend axi_ports [get_name $port]
}
set axi_x0 [expr { $strip_x1 + $::env(TOP_PIN_LANE) / 2 }]
set axi_x1 [expr { $east_x - $halo_x }]
fence axi_slave $axi_x0 $north_y $axi_x1 $core_y1 [block_cells {u_cfg.*} {} $axi_ports $registers]

# AND register and priority encoder
# In the spine over P0, where the AND chain ends. Only the encoded rule turns
# the corner into the column then, not the whole bitmap, which overflowed
# that corner in runs T3 and T4. Over the western half of P0 alone, the
# chain and P0's eastern bitmap pins crowded the fence's east edge after the
# clock tree (run T4). The AND gates stay free, so that the placer spreads
# them along the spine. Repair and clock buffers join no region and cannot
# stand in one, so a lane of 20 rows along the north edge stays open for
# them: without it, legalizing had to move them more than 27 um.
set encoder_x1 [expr { $part_x0 + $part_width }]
set encoder_y1 [expr { $core_y1 - 20 * 0.27 }]
fence encoder $part_x0 $part_y1 $encoder_x1 $encoder_y1 [block_cells {u_priority.*} {combined_q*} {} $registers]

# Pins
# Lookups enter beside the column's north end and results leave beside the
# action SRAM. The AXI pins stand over the slave, the clocks at the middle of
# the spine and the events at its east end in bit order. Every scan pin sits
# on the south edge under the column. Under a partition, a scan net could
# cross it only on M7 with no buffer, and the port's driver then gave a
# slew of 487 ps at the far side (run T5). Through the column and the spine
# the nets can be buffered, and the pins keep their place when the
# partitions narrow.
proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

proc edge_range { low high } {
  return [format "%.3f-%.3f" $low $high]
}

# Pins of the narrowed revision
# Every west, north and south pin keeps the base's layer, place and size,
# read from the base's pin table. The east pins keep their heights on the
# new east edge, so their order holds too. With every pin placed, the
# base's pin regions are not set: the pin placer stops on a pin group whose
# pins are all fixed.
if { [info exists ::env(TOP_BASE_PINS)] && $::env(TOP_BASE_PINS) ne "" } {
  set source [open $::env(TOP_BASE_PINS)]
  set placed 0
  foreach line [split [read $source] "\n"] {
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    lassign [split $line "\t"] name edge layer x y width height
    if { $edge == "east" } {
      set x [expr { $die_width - $width / 2 }]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
    incr placed
  }
  close $source
  puts "Placed $placed pins as in $::env(TOP_BASE_PINS)"
} else {
  set_io_pin_constraint -pin_names [port_names lk_*] \
    -region left:[edge_range [expr { $sram_y1 + 1.0 }] [expr { $core_y1 - 1.0 }]]
  set_io_pin_constraint -pin_names [port_names res_*] \
    -region left:[edge_range [expr { $sram_y - 10.0 }] $sram_y1]

  set control_pins [concat [port_names s_axi_*] irq rst_n cfg_rst_n]
  set_io_pin_constraint -pin_names $control_pins \
    -region top:[edge_range [expr { $core_x0 + 1.0 }] $axi_x1]

  set clock_x [expr { round($die_width / 2 / 0.048) * 0.048 + 0.012 }]
  place_pin -pin_name clk -layer M5 -location [list $clock_x $die_y1] \
    -pin_size {0.024 0.36} -force_to_die_boundary
  place_pin -pin_name cfg_clk -layer M5 -location [list [expr { $clock_x - 1.92 }] $die_y1] \
    -pin_size {0.024 0.36} -force_to_die_boundary

  set event_pins [concat ev_valid [lsort -dictionary [port_names ev_data*]]]
  set_io_pin_constraint -pin_names $event_pins -group -order \
    -region right:[edge_range [expr { $part_y1 + 2.0 }] [expr { $core_y1 - 1.0 }]]

  set scan_pins [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
  set_io_pin_constraint -pin_names $scan_pins \
    -region bottom:[edge_range [expr { $core_x0 + 1.0 }] [expr { $column_x1 - 1.0 }]]
}

# Partition blockages
# Over a partition the top routes on M7 only. Each lower layer is blocked up
# to the partition's pins on that layer, which stay open from the spine.
proc pin_floor { master layer } {
  set floor {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $layer && ($floor == "" || [$box yMin] < $floor) } {
          set floor [$box yMin]
        }
      }
    }
  }
  return $floor
}

foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  set floor [pin_floor $part_master $layer]
  foreach inst $partitions {
    set box [$inst getBBox]
    set top [$box yMax]
    if { $floor != "" } {
      set top [expr { [$box yMin] + $floor - [ord::microns_to_dbu 0.2] }]
    }
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] $top
  }
}

# Channels
# The top's cells stay in the column and the spine, so the rows are cut
# between the column and P0, between the partitions and east of P3.
proc cut_channel_rows { block x0 x1 y0 y1 } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x0 - $row_x0) / $step }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $row_x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr { $row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step }]
    set east_sites [expr { ($row_x1 - $east_x) / $step }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

set part_y1_dbu [ord::microns_to_dbu $part_y1]
cut_channel_rows $block [ord::microns_to_dbu $column_x1] [[[lindex $partitions 0] getBBox] xMin] \
  [$core yMin] $part_y1_dbu
for { set index 0 } { $index < 3 } { incr index } {
  set west [[lindex $partitions $index] getBBox]
  set east [[lindex $partitions [expr { $index + 1 }]] getBBox]
  cut_channel_rows $block [$west xMax] [$east xMin] [$west yMin] $part_y1_dbu
}
set last [[lindex $partitions 3] getBBox]
cut_channel_rows $block [$last xMax] [$core xMax] [$last yMin] $part_y1_dbu
