read_db $::env(CLAMP_DATABASE)
set block [ord::get_db_block]
set out $::env(CLAMP_OUT)

# top netlist
write_verilog $out/top.raw.v

# unpowered partition model, from the partition's own pins in the top
set master [[ord::get_db] findMaster ccu_bank]
if {$master eq "NULL"} {
  error "no master ccu_bank in $::env(CLAMP_DATABASE)"
}
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {![dict exists $widths $name] || [lindex [dict get $widths $name] 1] < $index} {
    dict set widths $name [list $direction $index]
  }
}
set ports {}
set drivers {}
dict for {name entry} $widths {
  lassign $entry direction index
  set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
  lappend ports "  $direction $range$name"
  if {$direction eq "output"} {
    lappend drivers "  assign $name = 'x;"
  }
}
if {[llength $drivers] == 0} {
  error "ccu_bank has no outputs"
}
set model [open $out/ccu_bank_unpowered.v w]
puts $model "module ccu_bank_unpowered (\n[join $ports ",\n"]\n);\n\n[join $drivers \n]\n\nendmodule"
close $model
puts "ccu_bank_unpowered: [dict size $widths] ports, [llength $drivers] outputs driven unknown"

# sequential cells, counted apart from the simulation's own list
set sequential 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr sequential
  }
}
puts "sequential cells: $sequential"
