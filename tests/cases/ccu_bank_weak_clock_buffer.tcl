# a leaf buffer of the clock tree swapped to the weakest buffer, for the clock slew check
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    $inst swapMaster $weak
    incr swapped
    break
  }
}
if {!$swapped} {
  error "no leaf buffer of the clock tree in $::env(CASE_SOURCE)"
}
write_db $::env(CASE_DB)
