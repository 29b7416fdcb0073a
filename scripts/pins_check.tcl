# pins placed again on a placed top with the pin script named, which fails on a pin beside a strap
source $::env(PINS_SCRIPT)
read_db $::env(PINS_DATABASE)
set spine_bottom 1e9
set spine_top 0
foreach row [[ord::get_db_block] getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  set spine_bottom [expr {min($spine_bottom, $y)}]
  set spine_top [expr {max($spine_top, $y + 0.27)}]
}
place_top_pins [expr {$spine_bottom - 0.54}] [expr {$spine_top + 0.54}]
