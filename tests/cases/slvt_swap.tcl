# Copy of a database with every fourth LVT or RVT logic cell swapped to its SLVT twin

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    continue
  }
  if {[incr count] % 4} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

write_db $::env(SWAPPED_ODB)
puts "Swapped $swapped of $count LVT and RVT cells to SLVT"
