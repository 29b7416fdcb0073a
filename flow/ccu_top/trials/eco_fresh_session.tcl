# Trial, not run by make: does a fresh session route again only the nets whose wires were removed?
# Reads a routed top (DB), removes the wires of 40 data nets of two to five pins, clears the guides of
# every net that keeps its wires, routes globally and in detail, and writes OUT/probe.odb.
# Run on top run 16's 7_route.odb on six threads:
#   DB=build/ccu_top/7_route.odb OUT=<folder> openroad -exit -no_init -threads 6 -log <folder>/log \
#     flow/ccu_top/trials/eco_fresh_session.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set with_guides 0; set with_wire 0; set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal
  if {[llength [$net getGuides]] > 0} {incr with_guides}
  if {[$net getWire] ne "NULL"} {incr with_wire}
}
puts "probe: $signal signal nets, $with_wire with wires, $with_guides with guides"
# the wires of the first 40 synthesized data nets of two to five pins are removed
set removed {}
foreach net [$block getNets] {
  if {[llength $removed] >= 40} break
  if {[$net getSigType] ne "SIGNAL"} continue
  set n [llength [$net getITerms]]
  if {$n < 2 || $n > 5} continue
  if {[$net getWire] eq "NULL"} continue
  if {[string match "_*" [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    lappend removed [$net getName]
  }
}
puts "probe: removed wires of [llength $removed] nets"
# nets that keep their wires lose their guides, so that track assignment leaves them alone
set cleared 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "probe: cleared guides of $cleared routed nets"
set t0 [clock seconds]
global_route -verbose
puts "probe: global route [expr {[clock seconds] - $t0}] s"
set with_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]] > 0} {incr with_guides}
}
puts "probe: after global route $with_guides nets with guides"
set t0 [clock seconds]
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1
puts "probe: detailed route [expr {[clock seconds] - $t0}] s"
puts "probe: routed [design_is_routed]"
write_db $::env(OUT)/probe.odb
