# Nets named like an instance, renamed for Verilog

# The top's clock edits named each new buffer and its output net alike,
# which OpenDB allows and a Verilog netlist does not. Each such net gets the
# suffix _net; wires, pins and the layout stay as they are.
read_db $::env(ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets"
write_db $::env(OUT)
