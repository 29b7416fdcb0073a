source flow/common/netlist_report.tcl
source flow/ccu_bank/corners.tcl

# one corner and one mode a session
source $::env(SLEW_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $::env(SLEW_CORNER)
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
report_parasitic_annotation

# every pin from each clock port down to the register and macro clock pins
set limit $::env(SLEW_LIMIT_PS)
set over 0
set result [open $::env(SLEW_RESULT) a]
foreach port $::env(SLEW_CLOCK_PORTS) {
  lassign [clock_slew $port $::env(SLEW_CORNER)] slew pin count
  if {$count == 0} {
    error "no clock network pins from $port"
  }
  set status [expr {$slew > $limit ? "fail" : "pass"}]
  if {$status eq "fail"} {
    incr over
  }
  puts $result [format "%s %s %s %s: worst %.1f ps at %s over %d pins (limit %s ps) %s" $::env(SLEW_DESIGN) \
    $::env(SLEW_MODE) $::env(SLEW_CORNER) $port $slew $pin $count $limit $status]
}
close $result
if {$over} {
  error "clock slew over $limit ps"
}
