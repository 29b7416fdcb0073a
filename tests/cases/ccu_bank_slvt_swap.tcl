read_db $::env(CASE_SOURCE)

# every RVT logic cell swapped for its SLVT twin, which puts well over 35% of the cells on SLVT
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

write_db $::env(CASE_DB)
