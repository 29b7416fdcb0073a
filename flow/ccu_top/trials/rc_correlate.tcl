# Trial, not run by make: each signal and clock net's wire resistance and capacitance on the global
# routes of DB and in the extraction SPEF of the same netlist, with its global-route length on every
# layer, written to OUT as CSV for a fit of the layer parasitics. Run as hold_paths.tcl.
source flow/common/checks.tcl
source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl
source flow/ccu_top/corners.tcl
set ::clock_tree_built 1
load_top_corners $::env(DB) $::env(TOP_SDC)
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
}
# the route stage's renaming, so that the extraction's names match
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
estimate_parasitics -global_routing

set scene [sta::cmd_scene]
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {CLOCK SIGNAL}} continue
  set name [get_full_name $net]
  lappend nets $net
  set kind($name) [string tolower $type]
  set grt($name) [list [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $scene max]]
  set lengths($name) [grt::route_layer_lengths $db_net]
}

read_spef -corner slow $::env(SPEF)
set f [open $::env(OUT) w]
puts -nonewline $f "net,type,grt_res,grt_cap,rcx_res,rcx_cap"
foreach layer [[ord::get_db_tech] getLayers] {
  puts -nonewline $f ",[$layer getName]"
  set routing([$layer getNumber]) [expr {[$layer getRoutingLevel] != 0}]
}
puts $f ""
foreach net $nets {
  set name [get_full_name $net]
  set rcx_res [rsz::sum_parasitic_network_resist $net]
  set rcx_cap [$net wire_capacitance $scene max]
  puts -nonewline $f "$name,$kind($name),[join $grt($name) ,],$rcx_res,$rcx_cap"
  set index 0
  foreach length $lengths($name) {
    if {$routing($index)} {
      puts -nonewline $f ",[ord::dbu_to_microns $length]"
    } else {
      puts -nonewline $f ",$length"
    }
    incr index
  }
  puts $f ""
}
close $f
