# Copy of a database with every LVT and RVT cell that has an SLVT twin swapped to it

read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"
write_db $::env(OUT)
