read_db $::env(TOP_START)
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc constraints/ccu_top.eight_bank.sdc
source $::env(TOP_PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, so they take 0.4 ohm a square as sign-off does
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
estimate_parasitics -placement

set supply 0.63
set share_pct 2.1
set block [ord::get_db_block]

# peak load of one event a cycle with no coalescing, every SRAM at 3 mW
set_power_activity -global -activity 0.1
set sram_mw 3.0
if {[info exists ::env(BANK_SIGNOFF_REPORT)] && $::env(BANK_SIGNOFF_REPORT) ne ""} {
  # the partition's own sign-off power on the workload run, SRAMs already at 3 mW each
  package require json
  set channel [open $::env(BANK_SIGNOFF_REPORT)]
  set figures [dict get [json::json2dict [read $channel]] checks power figures]
  close $channel
  set bank_total_mw [dict get $figures power_mw value]
  set bank_macro_mw [dict get $figures macro_power_mw value]
  set bank_logic_mw [expr {$bank_total_mw - $bank_macro_mw}]
  set bank_source "sign-off power of the routed bank on the workload run"
} else {
  set power_report [open $::env(TOP_BANK_POWER)]
  set bank_logic_mw ""
  while {[gets $power_report line] >= 0} {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      set bank_logic_mw [expr {$total * 1000}]
    }
    if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage macro]} {
      set bank_macro_mw [expr {$macro * 1000}]
    }
  }
  close $power_report
  if {$bank_logic_mw eq ""} {
    error "no total in $::env(TOP_BANK_POWER)"
  }
  set bank_logic_mw [expr {$bank_logic_mw - $bank_macro_mw}]
  set bank_source "stated activity 0.1, placed bank"
}
set eight_bank_mw [expr {$bank_logic_mw + 4 * $sram_mw}]

# The top's own cells take sign-off's power of the routed top on the workload run where it is given,
# since the stated activity of 0.1 is not the workload's.
set top_source "stated activity 0.1"
if {[info exists ::env(TOP_SIGNOFF_POWER)] && $::env(TOP_SIGNOFF_POWER) ne ""} {
  set table [open $::env(TOP_SIGNOFF_POWER)]
  if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(TOP_SIGNOFF_POWER) is not a power table by instance"
  }
  set given {}
  set top_mw 0.0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$cell eq "ccu_bank"} continue

    # the table drops the escapes of bus brackets that some cell names keep in the database
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![string is double -strict $total]} {
      error "line not matched to the database: $line"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $total
    dict set given [$inst getName] 1
    set top_mw [expr {$top_mw + 1000 * $total}]
  }
  close $table
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![dict exists $given [$inst getName]]} {
      error "no power for [$inst getName] in $::env(TOP_SIGNOFF_POWER)"
    }
  }
  set top_source [format "%.2f mW, sign-off's power of the routed top on the workload run, %d cells" $top_mw [dict size $given]]
}

# banks 0 to 3 take twice the updates in four-bank mode, so their logic is counted twice
set four_bank_mw [expr {2 * $bank_logic_mw + 4 * $sram_mw}]

# bumps of each net, fed over their 16 um pads
proc write_sources {net file} {
  set bumps [open $::env(TOP_BUMPS)]
  gets $bumps
  set out [open $file w]
  while {[gets $bumps line] >= 0} {
    lassign [split $line ,] name bump_net x y
    if {$bump_net eq $net} {
      puts $out "$x, $y, 16, [expr {$net eq "VSS" ? 0.0 : 0.63}]"
    }
  }
  close $bumps
  close $out
}

proc set_bank_power {low high mw} {
  for {set number $low} {$number <= $high} {incr number} {
    set_pdnsim_inst_power -inst u_bank_$number -power [expr {$mw / 1000.0}]
  }
}

proc drop_mv {net case} {
  set sources [file join $::env(TOP_REPORTS) ir_sources_$net.csv]
  write_sources $net $sources
  set voltages [file join $::env(TOP_REPORTS) ir_${case}_$net.csv]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # worst node of the net, read back from the voltage file
  set nominal [expr {$net eq "VSS" ? 0.0 : 0.63}]
  set worst 0.0
  set nodes [open $voltages]
  while {[gets $nodes line] >= 0} {
    set voltage [string trim [lindex [split $line ,] end]]
    if {![string is double -strict $voltage]} continue
    set worst [expr {max($worst, abs($nominal - $voltage))}]
  }
  close $nodes
  return [expr {1000 * $worst}]
}

file mkdir $::env(TOP_REPORTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_SW -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}

# eight-bank peak
set_bank_power 0 7 $eight_bank_mw
foreach net {VDD VDD_SW VSS} {
  lappend results [list eight_bank $net [drop_mv $net eight_bank]]
}

# four-bank peak, banks 4 to 7 off
set_bank_power 0 3 $four_bank_mw
set_bank_power 4 7 0.0
foreach net {VDD VSS} {
  lappend results [list four_bank $net [drop_mv $net four_bank]]
}

set report [open [file join $::env(TOP_REPORTS) ir_estimate.txt] w]
puts $report [format "bank power: logic %.2f mW (%s), SRAMs 4 x %.1f mW, eight-bank %.2f mW, four-bank %.2f mW" \
  $bank_logic_mw $bank_source $sram_mw $eight_bank_mw $four_bank_mw]
puts $report "top cells: $top_source"
puts $report [format "%-10s %-7s %9s %8s %8s" mode net drop_mv drop_pct limit_pct]
foreach result $results {
  lassign $result mode net drop
  puts $report [format "%-10s %-7s %9.2f %8.2f %8.1f" $mode $net $drop [expr {100 * $drop / 1000 / $supply}] $share_pct]
}
close $report

# a drop over the top's share fails the check
set over {}
foreach result $results {
  lassign $result mode net drop
  if {100 * $drop / 1000 / $supply > $share_pct} {
    lappend over "$mode $net"
  }
}
if {[llength $over]} {
  error "static drop over the top's share of $share_pct% on [join $over {, }]"
}
