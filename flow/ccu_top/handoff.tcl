source $::env(TOP_PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
set design [[ord::get_db_block] getName]
set output $::env(HANDOFF_DIR)

# netlist, layout abstract and SPEF
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
if {$::env(HANDOFF_NETLIST) ne ""} {
  write_verilog -remove_cells $fill_cells $output/$design.v
}
if {$::env(HANDOFF_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
if {$::env(HANDOFF_CORNER) eq ""} {
  exit
}

# timing model of one corner
# The partitions are timed by their own Liberty views. The SDC has no driving cell, because
# write_timing_model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib

# clock tree paths from the timer
# The model writer leaves the partitions' own clock latency out of the least insertion of clk, which
# ends at a partition's clock pin (top run 16: 109.8 ps short at SS), and its greatest insertion fell
# 144 to 180 ps short at TT and FF. Each clock's clock tree paths are written again from the timer's
# latency with the partitions' internal latency counted in, rise and fall alike at the least minimum
# and the greatest maximum. The SDC's derates are left out, as in the model's other arcs.
unset_timing_derate
set model $output/${design}_$corner.lib
set channel [open $model]
set text [read $channel]
close $channel
foreach clock {clk ring_clk} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock
  set report [sta::redirect_string_end]
  puts $report
  set least {}
  set greatest {}
  foreach line [split $report \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
      if {$least eq "" || $low < $least} {
        set least $low
      }
      if {$greatest eq "" || $high > $greatest} {
        set greatest $high
      }
    }
  }
  if {$least eq ""} {
    error "no latency of $clock in the timer's report"
  }
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "the model has no pin $clock"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  set edited {}
  set bound {}
  foreach line [split $block \n] {
    if {[regexp {timing_type *: *(\S+)} $line -> type]} {
      set bound [expr {[regexp {^(min|max)_clock_tree_path} $type -> kind] ? $kind : ""}]
    }
    if {$bound ne "" && [regexp {^(\s*values\(")[-0-9.eE]+("\);.*)$} $line -> head tail]} {
      set line $head[expr {$bound eq "min" ? $least : $greatest}]$tail
    }
    lappend edited $line
  }
  if {[llength [regexp -all -inline {_clock_tree_path} $block]] != 2} {
    error "the model's pin $clock has no pair of clock tree paths"
  }
  set text [string replace $text $start [expr {$end - 1}] [join $edited \n]]
  puts "model $clock: clock tree paths $least to $greatest ps"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
